include = "signoff/sge_tile.limits.toml"
design = "designs/sge_tile.json"

[files]
synth = "build/sge_tile/synth.v"
odb = "build/sge_tile/final.odb"
gds = "build/sge_tile/final.gds"

[[mode]]
name = "func"
sdc = "constraints/sge_tile.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/sge_tile.shift.sdc"

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the tile's budgets follow the top's distribution delays (Manaslu-SGE specification, Clocks and port budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
