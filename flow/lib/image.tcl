# Picture of a saved stage for the run records (openroad -gui under Xvfb)
source flow/lib/flow.tcl

read_db $out_dir/$::env(FLOW_IMAGE_STAGE).odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Units in the eight highlight colours, in name order, lanes of one unit together
set units {}
foreach inst [[ord::get_db_block] getInsts] {
    set parts [split [$inst getName] /]
    if {[llength $parts] < 2} continue
    regsub {^.*\.} [lindex $parts 0] "" unit
    dict lappend units $unit [$inst getName]
}
set group 0
foreach unit [lsort [dict keys $units]] {
    if {$group > 7} {
        puts "no colour left for $unit"
        continue
    }
    foreach name [dict get $units $unit] { gui::highlight_inst $name $group }
    puts "highlight group $group: $unit"
    incr group
}

set die [[ord::get_db_block] getDieArea]
set scale [expr {1.0 / [[ord::get_db_block] getDefUnits]}]
gui::fit
save_image -resolution 0.36 -area [list 0 0 [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]] \
    $::env(FLOW_IMAGE_PNG)
exit
