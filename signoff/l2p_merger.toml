include = "signoff/l2p_merger.limits.toml"
design = "designs/l2p_merger.json"

[files]
synth = "build/l2p_merger/1_synth.v"
odb = "build/l2p_merger/6_final.odb"
gds = "build/l2p_merger/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2p_merger.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_merger.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in at synthesis and the chains stitched by placement"
