include = ["signoff/sge_top.limits.toml", "signoff/sge_top.sources.toml"]
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth.v"
odb = "build/sge_top/final.odb"
gds = "build/sge_top/final.gds"

[[mode]]
name = "func"
sdc = "constraints/sge_top.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/sge_top.shift.sdc"

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[macro]]
name = "sge_tile"
lef = "build/sge_top/views/sge_tile.lef"
gds = "build/sge_tile/final.gds"
lib = { slow = "build/sge_top/views/sge_tile_slow.lib", typical = "build/sge_top/views/sge_tile_typical.lib", fast = "build/sge_top/views/sge_tile_fast.lib" }

# In the functional mode the scan ports get the fill port's budget, as the SDC gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# in shift mode every data, APB and scan port gets 500 ps outside the block, at a 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# clock-domain crossings, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.req_reg", "u_handshake.ack_reg"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.meta_reg"]
reason = "asynchronous APB reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_reg"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.q_reg", "u_pclk_reset_sync.q_reg"]
reason = "copy of each synchronized reset into the other domain, through a synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data[*]_reg", "u_apb.request_index[*]_reg", "u_apb.request_write_reg", "u_apb.tile_en[*]_reg", "u_apb.rows_per_set[*]_reg", "u_apb.set_first[*]_reg", "u_apb.set_last[*]_reg"]
reason = "held request and start configuration, captured when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response[*]_reg"]
reason = "held response, captured when the synchronized acknowledge toggle changes"

[[allow]]
what = "constant_output"
names = ["prdata[19]", "prdata[20]", "prdata[21]", "prdata[23]", "prdata[26]", "prdata[27]", "prdata[29]", "prdata[31]"]
reason = "bits outside the register fields read as zero"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register field uses write data bits 31:16"
