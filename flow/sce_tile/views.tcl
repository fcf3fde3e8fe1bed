# sce_tile Liberty view for one corner, in a session of its own
source flow/lib/flow.tcl

set corner $::env(FLOW_CORNER)
set ::timing_view 1
read_timing $corner
read_db $out_dir/[dict get $stages $view_stage outputs]
read_constraints func
set_parasitic_model
estimate_parasitics -placement

# The top's tree delivers the clock to the pin, so no source latency is counted here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
