include = "signoff/l2p_bank.limits.toml"
design = "designs/l2p_bank.json"

[files]
synth = "build/l2p_bank/1_synth.v"
odb = "build/l2p_bank/6_final.odb"
gds = "build/l2p_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2p_bank.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_bank.scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in at synthesis and the chains stitched by placement"
