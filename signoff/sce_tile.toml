include = "signoff/sce_tile.limits.toml"
design = "designs/sce_tile.json"
# A tile of 33,000 cells: every tool's time-out three times the default
patience = 3

[files]
synth = "build/flow/sce_tile/synth.v"
odb = "build/flow/sce_tile/eco.odb"
gds = "build/flow/sce_tile/eco.gds"

# Power runs on the busy window of the workload; -D activity=idle
# -D window=idle (or two_tile) gives the other two runs of the ratios.
[vars]
activity = "workload"
window = "busy"

[power]
workload = "test=$activity"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/sce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL drives scan_out low"

# Port budgets from the top's floorplan: 300 ps outside the tile for the
# spine buses, 150 ps for the reset register beside the tile, and the top's
# scan budget plus its own route in shift
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tile_free"
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
