include = "signoff/sce.limits.toml"
design = "designs/sce.json"
# Eight tiles flat in the decks and 24,000 cells of its own: every tool's
# time-out six times the default
patience = 6

[files]
synth = "build/flow/sce/synth.v"
odb = "build/flow/sce/final.odb"
gds = "build/flow/sce/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "sce_tile"
lef = "build/flow/sce_tile/sce_tile.lef"
gds = "build/flow/sce_tile/final.gds"
lib = { slow = "build/flow/sce_tile/sce_tile_slow.lib", typical = "build/flow/sce_tile/sce_tile_typical.lib", fast = "build/flow/sce_tile/sce_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 4 to 7 are stitched by the flow after placement; the RTL drives scan_out[7:4] low"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[0]"]
reason = "the output stream carries only two kinds, 0 for a shot word and 2 for the trailer (interface description, Ports and Egress), so bit 0 of tuser is 0 by design"

# Power runs on the busy window of the workload; -D activity=idle
# -D window=idle (or two_tile) gives the other two runs of the ratios.
[vars]
activity = "workload"
window = "busy"

[power]
workload = "test=$activity"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# Ports that the locked budgets leave out in a mode. The drivers and loads
# repeat the locked ones, so that every port is driven and loaded as the
# SDC gives it.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Coverage
[[coverage.exclude]]
module = "sce_collector"
text = ["default: begin"]
reason = "state is only ever loaded with the seven codes of collect_state_t, so code 7 never occurs and the default arm of the state register is never taken. The same text marks the default arm of the output-sequence decode, which is reached and leaves the count with it."
