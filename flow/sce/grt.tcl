# sce global route, judged before detailed routing
source flow/sce/views.tcl
source flow/lib/route.tcl

load_built_stage 4_cts
dont_use_cells

# Global route, then repair on its parasitics. The library's stage repairs
# inside an incremental global route, which stopped here with GRT-0228 (an
# edge usage of 65,535 after repair_timing's first moves, an underflow of
# the router's own count). Here the global route is run again in full
# after each repair and its legalization instead.
proc legalize_and_route {report} {
    global report_dir
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    global_route -congestion_report_file $report_dir/$report
    estimate_parasitics -global_routing
}

routing_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 80
legalize_and_route 5_grt_repaired.rpt

# Electrical repair on routed lengths
# Placement estimates left a few nets over their slew and capacitance
# limits once routed (a synchronizer output 1.2 fF over), so slew and
# capacitance are repaired again with the global route's parasitics.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
legalize_and_route 5_grt_electrical.rpt

repair_antennas -iterations 5 -ratio_margin 20
estimate_parasitics -global_routing

report_stage 5_grt
save_stage 5_grt
