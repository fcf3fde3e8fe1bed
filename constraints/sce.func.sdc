# sce functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Test controls
# The system ties scan_en and scan_mode low in functional mode, which closes
# the scan muxes and the reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Ingress stream
set fabric_outside [at_mean_arrival fabric_clk]
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fabric_outside -min 0 $ingress_inputs
set_input_delay {*}$fabric_outside -max 900 $ingress_inputs
set_output_delay {*}$fabric_outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$fabric_outside -max 900 [get_ports s_axis_tready]

# Egress stream
set_input_delay {*}$fabric_outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$fabric_outside -max 1000 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$fabric_outside -min 0 $egress_outputs
set_output_delay {*}$fabric_outside -max 1000 $egress_outputs

# Test ports
# They carry nothing in this mode and have no budget here. scan_in only
# reaches scan muxes that scan_en holds closed, and a bound of one core_clk
# period keeps every path from it timed.
set scan_inputs [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
if {[info exists ::flow_session] && $::flow_session} {
    # The flow's own sessions leave scan_en and scan_mode free and repair
    # both modes at once. There the scan inputs get the shift mode's hold
    # budgets, so that hold from them is repaired: with the cut below in
    # the flow as well, nothing repaired scan_in[7], which missed hold in
    # shift by 30.4 ps at sign-off.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 \
        [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
} else {
    set_false_path -hold -from $scan_inputs
}

# Every chain leaves its level through an AND with scan_en, which this
# mode holds at 0, so scan_out and scan_mismatch stay low. The output delay
# is only there to constrain the ports. The tiles' Liberty views keep their
# scan_out arcs for shift mode, so the paths from them through the vote are
# cut here. The testbench asserts scan_out and scan_mismatch low whenever
# scan_en is low.
set scan_outputs [get_ports {scan_out* scan_mismatch*}]
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$core_outside -max 0 $scan_outputs
set_false_path -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_mismatch*}]

# Reset inputs
# Both resets are asserted asynchronously and released through the two-flop
# synchronizers, so they only need to arrive within one core_clk period of
# any clock edge. Hold is meaningless against an asynchronous source.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The assertion of a reset clears its synchronizer at once, whenever it
# comes, and is timed through the synchronizer's clear arc, which the timer
# leaves out unless told, under the bound above: behind each internal
# reset it reaches only registers that it clears (or, for the
# tiles' root-gate enables, sets) and the first flop of the link-up
# synchronizer, which scripts/reset_data.py checks on the RTL.
set ::sta_preset_clear_arcs_enabled 1

# fabric_port_reset_n (fabric_rst_n) also drops m_axis_tvalid and
# s_axis_tready at once. The fabric side that drives and takes both
# streams is reset by the same pin and ignores them while it falls, so
# these two paths have no output budget to meet; they keep the bound of
# every other path of the pin only through its registers.
set_false_path -setup -from [get_ports fabric_rst_n] \
    -through [get_pins -of_objects [get_cells u_fabric_port_reset.stage* -filter "ref_name =~ DFFASRHQN*"] -filter "direction == output"] \
    -to [get_ports {m_axis_tvalid s_axis_tready}]

# Ingress FIFO, fabric_clk to core_clk
# The Gray write pointer changes one bit a push and is sampled by a two-flop
# synchronizer, so its skew must stay under one core_clk period.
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
