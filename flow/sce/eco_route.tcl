# sce ECO routing of the changed nets among held wires, from the DEF
source flow/sce/views.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

# The router crashes on held nets read from a database, so this session
# starts from the DEF.
read_physical
read_tile_physical
read_def $out_dir/eco_repair.def
read_guides $out_dir/eco_repair.guide
routing_layers

# Guides of the global route, for kept nets that are routed again
set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $out_dir/5_grt.odb
set grt_block [[$grt_db getChip] getBlock]

# Held nets that an earlier session's faults named, routed again here
set released {}
if {[file exists $out_dir/eco_release.txt]} { set released [read_names $out_dir/eco_release.txt] }
set changed [read_names $out_dir/eco_nets.txt]
set cells [read_names $out_dir/eco_cells.txt]
if {[llength $changed] == 0 && [llength $cells] == 0} {
    set rerouted {}
    set faults 0
    puts "eco: repair changed nothing, no net to route"
} else {
    set rerouted [hold_kept_nets $out_dir/eco_repair.def $changed $cells $eco_hold_caps $grt_block $released]
    detailed_route -output_drc $report_dir/7_eco_route_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
    set faults [route_faults]
}

write_def $out_dir/eco_route.def
write_names $out_dir/eco_routed.txt [concat $changed $rerouted]
puts "eco: [llength $changed] changed and [llength $rerouted] kept nets routed, $faults router faults"
if {$faults > 0} {
    release_faulted $report_dir/7_eco_route_drc.rpt [concat $changed $rerouted] $out_dir/eco_release.txt
}
check_routed $faults 0
