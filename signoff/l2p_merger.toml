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

# The bench builds the whole top, so it needs the other level's SRAM model too.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every clock gate takes scan_en as its test enable and every reset is synchronous, so test mode needs no pin of its own; the port stays for the test controller's connection"

[[allow]]
what = "unread_input"
names = ["dram_bid[1]", "dram_bid[2]", "dram_bid[3]", "dram_bresp[0]", "dram_rresp[0]"]
reason = "write IDs carry the fixed prefix 1000 over the slot bit, so a response is matched by bits 0 and 4 alone; bit 1 of a response is set by SLVERR and DECERR, and EXOKAY cannot occur without exclusive accesses, so bit 0 carries nothing"

[[allow]]
what = "constant_output"
names = ["dram_arburst", "dram_awburst", "dram_arsize", "dram_awsize", "dram_awlen",
  "dram_arlen[4]", "dram_arlen[5]", "dram_arlen[6]", "dram_arlen[7]",
  "dram_araddr[0]", "dram_araddr[1]", "dram_araddr[2]", "dram_araddr[3]", "dram_araddr[4]",
  "dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]", "dram_awaddr[3]", "dram_awaddr[4]",
  "dram_awaddr[5]", "dram_awaddr[6]", "dram_awaddr[7]", "dram_awaddr[8]",
  "dram_awid[1]", "dram_awid[2]", "dram_awid[3]", "dram_awid[4]", "evt_drop_location[11]"]
reason = "every DRAM access is an incrementing burst of 32-byte beats; reads are 1 or 16 beats aligned to 32 bytes and writes 16 beats aligned to 512 bytes; write IDs carry the fixed prefix 1000 over the slot bit; bit 11 of the drop event's location is the zero between its entry and run fields"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains stitched by placement"

# Partition port budgets: the outside delay that the top leaves for its own wire,
# derived in the plan, section Partition port budgets.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.881]
output_ns = [0.0, 0.881]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dram_*"]
modes = ["scan_shift"]
input_ns = [0.0, 9.464]
output_ns = [0.0, 9.464]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 9.77]
output_ns = [0.0, 9.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[coverage.exclude]]
module = "l2p_merger_slot"
text = ["default: begin"]
reason = "the staging buffer's state register resets to IDLE and every transition goes to one of the six named states, so no input reaches the unused codes 6 and 7"
