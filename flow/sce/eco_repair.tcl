# sce ECO hold repair on the routed top, with the new cells placed
source flow/sce/views.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

load_built_stage final
dont_use_cells
read_routed_parasitics $out_dir/final.spef
report_stage 7_eco_start
report_electrical 7_eco_start.electrical

# Repair
routing_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set snapshot [placement_snapshot]
global_route -start_incremental

# Untouched nets keep their extracted parasitics, and the new buffers' nets
# are estimated from placement, as in the tile's ECO (RSZ-0074 on the
# partial routes of a routed database).
est::set_parasitics_src placement
if {$eco_hold_repair} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 80
} else {
    puts "eco: hold repair is off in the setup (eco_hold_repair 0)"
}
report_electrical 7_eco_repair.electrical

# Placement and global routes of the changed nets
place_changed $snapshot
unroute_changed $snapshot $out_dir/eco_nets.txt $out_dir/eco_cells.txt
global_route -end_incremental -congestion_report_file $report_dir/7_eco_incremental.rpt

global_connect
write_db $out_dir/eco_repair.odb
write_def $out_dir/eco_repair.def
write_guides $out_dir/eco_repair.guide
