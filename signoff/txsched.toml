include = "signoff/txsched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/txsched.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/txsched_sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/txsched_sram_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk to clk flops"

[[allow]]
what = "unread_input"
names = ["db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]", "head_data[34]", "head_data[35]", "head_data[36]", "head_data[37]", "head_data[38]", "head_data[39]", "head_data[40]", "head_data[41]", "head_data[42]", "head_data[43]", "head_data[44]", "head_data[45]", "head_data[46]", "head_data[47]"]
reason = "reserved bits of the doorbell and head-length words, which the interface says the block ignores"

# clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_ring.u_master.cross_answer", "u_ring.u_master.cross_busy", "u_ring.u_node.cross_request"]
reason = "handshake levels and the core's ready level, each through a txsched_sync two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_node_reset.stages"]
reason = "ring reset asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
reason = "core reset asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_master.cross_rdata", "u_ring.u_master.cross_error"]
to = ["u_ring.u_node.reply_rdata", "u_ring.u_node.reply_error"]
reason = "reply held stable by the core side from before its answer toggles until the ring side's acknowledge returns; taken when the synchronized answer arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.cross_write", "u_ring.u_node.cross_wdata", "u_ring.u_node.cross_addr"]
to = ["u_ring.u_master.reg_write", "u_ring.u_master.reg_wdata", "u_ring.u_master.reg_addr"]
reason = "request held stable by the ring side from before its request toggles until the answer returns; taken when the synchronized request arrives"
