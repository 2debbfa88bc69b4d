include = "signoff/l2p_top.limits.toml"
design = "designs/l2p_top.json"
patience = 4

[files]
synth = "build/l2p_top/1_synth.v"
odb = "build/l2p_top/6_final.odb"
gds = "build/l2p_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2p_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_top.scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# The partitions are hardened blocks at this level; their views come from
# their own placed databases (make views-l2p_top).
[[macro]]
name = "l2p_bank"

[[macro]]
name = "l2p_merger"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"
