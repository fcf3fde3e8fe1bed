include = "signoff/sce.limits.toml"
design = "designs/sce.json"
# Eight tiles flat in the decks and 24,000 cells of its own: every tool's
# time-out six times the default
patience = 6

[files]
synth = "build/flow/sce/synth.v"
odb = "build/flow/sce/eco.odb"
gds = "build/flow/sce/eco.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "sce_tile"
lef = "build/flow/sce_tile/sce_tile.lef"
gds = "build/flow/sce_tile/eco.gds"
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

# Clock-domain crossings: only the two FIFOs, the reset synchronizers and
# the core-up flag cross between core_clk and fabric_clk (plan, "Clocks,
# resets, gating and test")
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo.read_gray", "u_egress.u_fifo.u_write_gray_sync.d", "u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.u_write_gray_sync.d"]
reason = "Gray-coded pointers of the two asynchronous FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_core_reset.stage", "u_fabric_link_reset.stage", "u_fabric_port_reset.stage", "u_core_port_reset.stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_fabric_link_reset.stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_up"]
reason = "the core side's out-of-reset flag, taken into fabric_clk through a two-flop synchronizer before either port opens"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_fifo.entry"]
to = ["m_axis_tlast", "u_egress.out_data"]
reason = "egress FIFO words, read in fabric_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.entry"]
to = ["background_write_data", "u_ingress.u_parser.beat", "u_ingress.u_parser.beat_narrow", "u_ingress.u_parser.last"]
reason = "ingress FIFO words, read in core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan_in reaches only the tiles' chain inputs, which their flops take only in shift; in func scan_en is held at 0"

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
