# sce_tile, scan shift at 100 MHz (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load at the tile edge
# Timing views leave the driver out, because write_timing_model would count
# it into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Broadcast and dispatch buses
set_input_delay {*}$outside -max 300 [get_ports {bcast_* disp_*}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_* disp_*}]

# Result bus and queue state
set_output_delay {*}$outside -max 300 [get_ports {res_* tile_free}]
set_output_delay {*}$outside -min 0 [get_ports {res_* tile_free}]

# Reset register beside the tile
set_input_delay {*}$outside -max 150 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan ports, with the top's half period outside it and its own wiring
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
