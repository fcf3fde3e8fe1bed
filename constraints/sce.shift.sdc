# sce scan shift mode at 100 MHz, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test controls
# The tester holds scan_en and scan_mode high while shifting, which opens
# every clock gate and makes the reset synchronizers transparent.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates
# 5% on every cell and net for on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views exist at the typical corner only, so their arcs get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
# A port sees the same driver and load in every mode, clocks and resets too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_tready scan_out* scan_mismatch*}]
set_load 10 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_mismatch*}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -max 5000 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -max 5000 [get_ports {scan_out[7]}]

# Stream ports
# The tester holds them while shifting, and they have no budget in this
# mode. A bound of one core_clk period keeps every path through them timed.
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_max_delay 1000 -ignore_clock_latency -from $stream_inputs
set_false_path -hold -from $stream_inputs
set_max_delay 1000 -ignore_clock_latency -to $stream_outputs

# Reset inputs
# The tester holds both resets inactive while shifting, and scan_mode passes
# them straight through the synchronizers. They are asynchronous to both
# clocks, so they get the functional bound of 1000 ps and no hold check.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ingress FIFO, fabric_clk to core_clk
# The Gray write pointer changes one bit a push and is sampled by a two-flop
# synchronizer, so its skew must stay under 1000 ps, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] \
    -to [get_cells u_ingress.u_fifo.u_write_gray_sync.meta*]
set_false_path -hold -from [get_clocks fabric_clk] \
    -to [get_cells u_ingress.u_fifo.u_write_gray_sync.meta*]
# The read pointer returns to the write side the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells u_ingress.u_fifo.u_read_gray_sync.meta*]
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_cells u_ingress.u_fifo.u_read_gray_sync.meta*]
# An entry is written one fabric_clk edge before the pointer that exposes it,
# and that pointer takes two more core_clk edges to arrive, so the entry is
# settled when read if its path is within one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ingress.u_fifo.entry*] \
    -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_ingress.u_fifo.entry*] -to [get_clocks core_clk]

# Egress FIFO, core_clk to fabric_clk
# The same three crossings in the other direction, with the same reasoning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells u_egress.u_fifo.u_write_gray_sync.meta*]
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_cells u_egress.u_fifo.u_write_gray_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] \
    -to [get_cells u_egress.u_fifo.u_read_gray_sync.meta*]
set_false_path -hold -from [get_clocks fabric_clk] \
    -to [get_cells u_egress.u_fifo.u_read_gray_sync.meta*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_egress.u_fifo.entry*] \
    -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_egress.u_fifo.entry*] -to [get_clocks fabric_clk]

# Core-up flag, core_clk to fabric_clk
# A level that rises once after each reset, when the core is out of reset
# and the egress FIFO is empty, and holds until the next one, sampled by a
# two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_cells u_core_up_sync.meta*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_core_up_sync.meta*]
