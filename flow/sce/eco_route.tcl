# sce ECO routing of the changed nets among held wires, from the DEF
source flow/sce/views.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

# A fault between two nets that this session routes names no held net, and
# the session would end with nothing new to release. The held signal nets
# (clock nets stay held) with a wire or via on the fault's layer within the
# margin of its box are then released instead, so that the next session routes them again along their
# wiring beside the faulted nets: on the top of commit fd3cd11 two released
# nets kept one M2 short between them through a session's last passes.
proc release_near_faults {report routed file margin_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $units)}]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pattern {bbox = \( *([-0-9.]+), *([-0-9.]+)\) - \( *([-0-9.]+), *([-0-9.]+)\) on Layer (\S+)}
    set boxes {}
    foreach {- x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        lappend boxes [list $layer [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
            [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
    }
    if {[llength $boxes] == 0} { error "no fault box could be read from $report" }
    set names [read_names $file]
    set added {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$name in $routed || $name in $names} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL"} continue
                foreach box $boxes {
                    lassign $box box_layer left bottom right top
                    if {[$layer getName] ne $box_layer} continue
                    if {[$sbox xMin] < $right && [$sbox xMax] > $left && [$sbox yMin] < $top && [$sbox yMax] > $bottom} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near} { lappend added $name }
    }
    write_names $file [concat $names $added]
    puts "eco: [llength $added] held nets within $margin_um um of the faults released for a new session: $added"
    return [llength $added]
}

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
    set added [release_faulted $report_dir/7_eco_route_drc.rpt [concat $changed $rerouted] $out_dir/eco_release.txt]
    if {$added == 0} {
        release_near_faults $report_dir/7_eco_route_drc.rpt [concat $changed $rerouted] $out_dir/eco_release.txt \
            $eco_release_margin_um
    }
}
check_routed $faults 0
