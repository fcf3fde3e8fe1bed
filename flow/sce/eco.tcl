# sce ECO layout: the new routes joined to the repaired database, fill and reports
source flow/sce/views.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

load_built_stage eco_repair
set routed [read_names $out_dir/eco_routed.txt]
set block [ord::get_db_block]
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $routed] > 0} {
    write_net_def $out_dir/eco_route.def $routed $out_dir/eco_nets.def
    read_def -floorplan_initialize $out_dir/eco_nets.def
}

fill_block
set antenna_nets [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
write_layout eco

# Report on the new layout's own extraction
extract_block
write_spef $out_dir/eco.spef
read_routed_parasitics $out_dir/eco.spef
report_stage 7_eco
report_electrical 7_eco.electrical
check_routed 0 $antenna_nets
