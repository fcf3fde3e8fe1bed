# Global and detailed routing, fill and the final database

proc routing_layers {} {
    global max_layer min_clock_layer
    set_routing_layers -signal M2-$max_layer -clock $min_clock_layer-$max_layer
}

# Global route with antenna repair; timing is judged here before the long
# detailed route starts
proc global_route_block {} {
    global max_layer route_adjustments report_dir hold_margin_ps
    routing_layers
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing

    # Repair with routed wire lengths, rerouting only what it touched
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -max_utilization 80
    repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 80
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    global_route -end_incremental -congestion_report_file $report_dir/5_grt_incremental.rpt

    repair_antennas -iterations 5 -ratio_margin 20
    estimate_parasitics -global_routing
}

# Slew and capacitance repaired again on the global route's parasitics,
# with a margin against what detailed routing adds to long nets
proc repair_electrical_routed {slew_margin cap_margin} {
    global report_dir
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    global_route -end_incremental -congestion_report_file $report_dir/5_grt_repair.rpt
    estimate_parasitics -global_routing
}

# The router's passes are bounded, so that a fault it cannot mend ends the
# run instead of holding it for most of an hour; faults left over fail the
# routing check at sign-off.
proc detailed_route_block {passes} {
    global max_layer report_dir
    routing_layers
    detailed_route -output_drc $report_dir/5_route_drc.rpt -save_guide_updates -verbose 1 \
        -droute_end_iter $passes
    check_antennas -report_file $report_dir/5_route_antenna.rpt
}

# Fillers go in after detailed routing. They carry only rails, where the
# kit's decaps also block M1 inside the cell: with decaps in every gap
# before routing, the tile's first pass took 38 minutes and left 14,606
# faults, mostly M2 line-end rules beside the pins.
proc fill_block {} {
    global flow_vts
    set fillers {}
    foreach vt $flow_vts {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
}

# RC extraction with the platform's rules, for reports and views
proc extract_block {} {
    global rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
}

# Written before extraction, which drops the router's patches
proc write_final {} {
    global out_dir
    global_connect
    write_db $out_dir/final.odb
    write_def $out_dir/final.def
    write_verilog $out_dir/final.v
}
