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

# shift mode gives every port half of a 10 ns cycle's slack
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
