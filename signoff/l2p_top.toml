include = ["signoff/l2p_top.limits.toml", "signoff/l2p_top.power.toml"]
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

# The partitions are hardened blocks at this level. Their abstracts and
# timing models are written by make views-l2p_top from each partition's
# database, and their layout is the partition's own GDS.
[[macro]]
name = "l2p_bank"
lef = "build/l2p_top/views/l2p_bank.lef"
gds = "build/l2p_bank/6_final.gds"
lib = { slow = "build/l2p_top/views/l2p_bank_SS.lib", typical = "build/l2p_top/views/l2p_bank_TT.lib", fast = "build/l2p_top/views/l2p_bank_FF.lib" }

[[macro]]
name = "l2p_merger"
lef = "build/l2p_top/views/l2p_merger.lef"
gds = "build/l2p_merger/6_final.gds"
lib = { slow = "build/l2p_top/views/l2p_merger_SS.lib", typical = "build/l2p_top/views/l2p_merger_TT.lib", fast = "build/l2p_top/views/l2p_merger_FF.lib" }

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]",
  "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]",
  "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]"]
reason = "bits 7:3 and 31:16 of the request word are reserved and ignored; the register slave's registers are 32 bits wide with byte strobes, so the two low address bits select no register"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_bresp[1]", "csr_rresp[0]", "csr_rresp[1]",
  "rsp_data[3]", "rsp_data[4]", "rsp_data[5]", "rsp_data[6]", "rsp_data[7]",
  "rsp_data[16]", "rsp_data[17]", "rsp_data[18]", "rsp_data[19]", "rsp_data[20]", "rsp_data[21]", "rsp_data[22]", "rsp_data[23]", "rsp_data[24]", "rsp_data[25]", "rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]"]
reason = "every register access is answered OKAY, and bits 7:3 and 31:16 of the response word are zero"

# The merger ties these AXI fields, and its timing model has no arc for a
# constant output, so they read as unclocked at this level.
[[crossing]]
scheme = "static"
from = ["u_merger.dram_arburst", "u_merger.dram_awburst", "u_merger.dram_arsize", "u_merger.dram_awsize", "u_merger.dram_awlen", "u_merger.dram_arlen[4]", "u_merger.dram_arlen[5]", "u_merger.dram_arlen[6]", "u_merger.dram_arlen[7]", "u_merger.dram_araddr[0]", "u_merger.dram_araddr[1]", "u_merger.dram_araddr[2]", "u_merger.dram_araddr[3]", "u_merger.dram_araddr[4]", "u_merger.dram_awaddr[0]", "u_merger.dram_awaddr[1]", "u_merger.dram_awaddr[2]", "u_merger.dram_awaddr[3]", "u_merger.dram_awaddr[4]", "u_merger.dram_awaddr[5]", "u_merger.dram_awaddr[6]", "u_merger.dram_awaddr[7]", "u_merger.dram_awaddr[8]", "u_merger.dram_awid[1]", "u_merger.dram_awid[2]", "u_merger.dram_awid[3]", "u_merger.dram_awid[4]"]
to = ["dram_arburst", "dram_awburst", "dram_arsize", "dram_awsize", "dram_awlen", "dram_arlen", "dram_araddr", "dram_awaddr", "dram_awid"]
reason = "constant inside the merger: every DRAM access is an incrementing burst of 32-byte beats, reads are 1 or 16 beats aligned to 32 bytes, writes 16 beats aligned to 512 bytes, and write IDs carry the fixed prefix 1000 over the slot bit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

[[coverage.exclude]]
module = "l2p_merger_slot"
text = ["default: begin"]
reason = "the staging buffer's state register resets to IDLE and every transition goes to one of the six named states, so no input reaches the unused codes 6 and 7"
