# ECO on a routed block: repair on extracted parasitics, route only what changed

# Extracted parasitics of the routed block for both repair corners. The
# extraction runs in a session of its own, because extract_parasitics rewrites
# every wire of the database and drops the router's patches.
proc read_routed_parasitics {spef} {
    if {![file exists $spef]} {
        error "routed parasitics $spef are missing"
    }
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    report_parasitic_annotation
}

# Repair

# Master, location and orientation of every instance, keyed by name
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Instances that are new, resized or moved since the snapshot
proc changed_instances {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize new and resized cells around the others. Cells that repair left
# alone are locked, so that detailed_placement moves none of their routed pins.
proc place_changed {snapshot} {
    set changed [changed_instances $snapshot]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {
        set_placement_padding -global -left 1 -right 1
        detailed_placement
        set_placement_padding -global -left 0 -right 0
    } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$failed} { error $message }
    puts "eco: [llength $changed] new or resized cells placed, [llength $locked] locked"
}

# Signal nets on any changed instance lose their wires. Nets and cells are
# listed for the routing session.
proc unroute_changed {snapshot net_file cell_file} {
    set nets [dict create]
    set cells [changed_instances $snapshot]
    write_names $cell_file [lmap inst $cells { $inst getName }]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set unrouted 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    write_names $net_file [dict keys $nets]
    puts "eco: [dict size $nets] nets changed, $unrouted wires removed"
}

proc write_names {file names} {
    set channel [open $file w]
    puts -nonewline $channel [join [lmap name $names { string cat $name \n }] ""]
    close $channel
}

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# Routing from the DEF

# Kept wires are held as special nets, so that the router routes only the
# changed nets and judges only their faults: read back from a database, the
# kept wires alone give it about 440 markers that the sign-off deck does not
# confirm. A kept wire on M1 or M2 over a new or resized cell can block the
# cell's pins, so such a net is routed again from its global route. The
# router does not check corner spacing or line ends against a special net,
# so held rectangles on the layers that the setup names get a cap at both
# ends, which the router keeps its spacing from. A via's landing gets no
# cap: it is capped on every side where it is square, and on a landing of
# 0.028 by 0.018 the caps kept a rerouted net from its former access point
# on the next track, so that it shorted a held M2 wire; with caps on wire
# ends only, that tile ECO routed with 0 faults and passed sign-off's
# routing rules.

# The router's patches, which a wire's path shapes do not include, by net
proc def_patches {def} {
    set patches [dict create]
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    set pattern {(M\d+) \( (-?\d+) (-?\d+) [^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
    while {[gets $channel line] >= 0} {
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} continue
        if {[regexp $pattern $line -> layer x y left bottom right top]} {
            dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                [expr {$x + $right}] [expr {$y + $top}]]
        }
    }
    close $channel
    return $patches
}

# Metal rectangles of a wire and its patches, as {layer xMin yMin xMax yMax},
# a via's landings marked with a sixth element "via", and its vias as
# {via x y}
proc wire_shapes {wire patches} {
    set tech [ord::get_db_tech]
    set rects {}
    set vias {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend vias [list $via $x $y]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend rects [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] via]
                }
            } else {
                lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set name [[$wire getNet] getName]
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lassign $patch layer left bottom right top
            lappend rects [list [$tech findLayer $layer] $left $bottom $right $top]
        }
    }
    return [list $rects $vias]
}

# Caps at the ends of a rectangle, along its longer side (both for a square)
proc end_caps {rect length width} {
    lassign $rect layer left bottom right top
    set caps {}
    if {$right - $left >= $top - $bottom} {
        lappend caps [list $layer [expr {$left - $length}] [expr {$bottom - $width}] $left [expr {$top + $width}]]
        lappend caps [list $layer $right [expr {$bottom - $width}] [expr {$right + $length}] [expr {$top + $width}]]
    }
    if {$top - $bottom >= $right - $left} {
        lappend caps [list $layer [expr {$left - $width}] [expr {$bottom - $length}] [expr {$right + $width}] $bottom]
        lappend caps [list $layer [expr {$left - $width}] $top [expr {$right + $width}] [expr {$top + $length}]]
    }
    return $caps
}

# A kept net's wire becomes special boxes with caps. Its guides go, because
# detailed routing left them reaching only some of the net's pins.
proc hold_net {net patches caps} {
    set die [[ord::get_db_block] getDieArea]
    lassign [wire_shapes [$net getWire] $patches] rects vias
    set swire [odb::dbSWire_create $net ROUTED]
    foreach via $vias {
        odb::dbSBox_create $swire {*}$via NONE
    }
    foreach rect $rects {
        odb::dbSBox_create $swire {*}[lrange $rect 0 4] NONE
        set layer [[lindex $rect 0] getName]
        if {![dict exists $caps $layer] || [lindex $rect 5] eq "via"} continue
        foreach cap [end_caps $rect {*}[dict get $caps $layer]] {
            lassign $cap layer left bottom right top
            set left [expr {max($left, [$die xMin])}]
            set bottom [expr {max($bottom, [$die yMin])}]
            set right [expr {min($right, [$die xMax])}]
            set top [expr {min($top, [$die yMax])}]
            odb::dbSBox_create $swire $layer $left $bottom $right $top NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    $net setSpecial
}

# A kept net that is routed again takes its guides from the global route
# stage, where its pins were the same. The guides that detailed routing left
# reach only some of a net's pins.
proc reroute_net {net grt_block} {
    set tech [ord::get_db_tech]
    set source [$grt_block findNet [$net getName]]
    if {$source eq "NULL" || [llength [$source getGuides]] == 0} {
        error "[$net getName] has no global route to be routed again from"
    }
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide [$source getGuides] {
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} { set via_layer [$tech findLayer [$via_layer getName]] }
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
            [$guide getBox] [$guide isCongested]
    }
}

# A held net that an earlier session released is routed again along its
# own wiring, which was legal among its neighbours: from the global route
# it took other tracks at its far pins and met other held wires there. Its
# guides are the global-route cells under each former wire, on the wire's
# layer, and under each former via, on the via's lower layer with the upper
# one as via layer, as the global router writes them: without the via
# guides the router finds the layers unconnected (DRT-0218).
proc reroute_along_wiring {net patches grid} {
    lassign $grid xs ys
    lassign [wire_shapes [$net getWire] $patches] rects vias
    set guides [dict create]
    foreach rect $rects {
        lassign $rect layer left bottom right top
        set box [gcell_box $xs $ys $left $bottom $right $top]
        dict set guides [list [$layer getName] [$layer getName] {*}$box] 1
    }
    foreach via $vias {
        lassign $via tech_via x y
        set bottom [$tech_via getBottomLayer]
        set top [$tech_via getTopLayer]
        set box [gcell_box $xs $ys $x $y $x $y]
        dict set guides [list [$bottom getName] [$top getName] {*}$box] 1
    }
    set tech [ord::get_db_tech]
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide [dict keys $guides] {
        lassign $guide layer via_layer left bottom right top
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect $left $bottom $right $top] 0
    }
}

# The global-route cells that a rectangle touches, as one box
proc gcell_box {xs ys left bottom right top} {
    return [list [grid_below $xs $left] [grid_below $ys $bottom] \
        [grid_above $xs $right] [grid_above $ys $top]]
}

proc grid_below {lines value} {
    set found [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} break
        set found $line
    }
    return $found
}

proc grid_above {lines value} {
    foreach line $lines {
        if {$line > $value} { return $line }
    }
    return [lindex $lines end]
}

# Grid lines of the global route, x and y, from a block that has them
proc gcell_grid {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "[$block getName] has no global-route grid" }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    # The last cell ends at the die's edge
    set die [$block getDieArea]
    if {[$die xMax] > [lindex $xs end]} { lappend xs [$die xMax] }
    if {[$die yMax] > [lindex $ys end]} { lappend ys [$die yMax] }
    return [list $xs $ys]
}

proc over_cells {rects boxes} {
    foreach rect $rects {
        lassign $rect layer left bottom right top
        if {[$layer getName] ni {M1 M2}} continue
        foreach box $boxes {
            lassign $box cell_left cell_bottom cell_right cell_top
            if {$left < $cell_right && $right > $cell_left && $bottom < $cell_top && $top > $cell_bottom} {
                return 1
            }
        }
    }
    return 0
}

# Hold every routed signal net but the changed ones, those over changed
# cells and those released by an earlier session, which are returned. Cap
# sizes are given per layer in um.
proc hold_kept_nets {def changed cells caps grt_block released} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set caps [dict map {layer size} $caps {
        lmap value $size { expr {round($value * $units)} }
    }]
    set boxes [lmap name $cells {
        set box [[$block findInst $name] getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set patches [def_patches $def]
    set grid [gcell_grid $grt_block]
    set held 0
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getName] in $changed} continue
        if {[$net getName] in $released} {
            reroute_along_wiring $net $patches $grid
            lappend rerouted [$net getName]
        } elseif {[over_cells [lindex [wire_shapes [$net getWire] {}] 0] $boxes]} {
            reroute_net $net $grt_block
            lappend rerouted [$net getName]
        } else {
            hold_net $net $patches $caps
            incr held
        }
    }
    puts "eco: $held kept nets held as special wires, [llength $rerouted] routed again\
        ([llength $released] released by an earlier session)"
    return $rerouted
}

# The router cannot move a held wire, so a fault between a routed net and a
# held one can stand through every pass: in one tile ECO the router took a
# pin's access point under a held M2 wire that crossed the pin. A second
# detailed_route in the same session stops on the released net's guides
# (DRT-0218), so the held nets that the faults name are written to the
# release file, and a new session from the DEF routes them again from their
# global route (flow/lib/eco_route_sessions.tcl). Returns how many were added.
proc release_faulted {report routed file} {
    set names {}
    if {[file exists $file]} { set names [read_names $file] }
    if {![file exists $report]} { error "router fault report $report is missing" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set added {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name in $routed || $name in $names || $name in $added} continue
        set net [$block findNet $name]
        # The report may give a bus bit without the database's escapes
        if {$net eq "NULL"} {
            set name [string map {\[ \\\[ \] \\\]} $name]
            set net [$block findNet $name]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$name in $routed || $name in $names || $name in $added} continue
        lappend added $name
    }
    write_names $file [concat $names $added]
    puts "eco: [llength $added] held nets in the router's faults released for a new session: $added"
    return [llength $added]
}

# Router faults left by the last detailed_route; a missing count is a failure
proc route_faults {} {
    set faults [drt::detailed_route_num_drvs]
    if {![string is integer -strict $faults]} {
        error "the detailed router gave no fault count"
    }
    return $faults
}

# The routed nets' wiring as a DEF of nets alone, to be read into the database
proc write_net_def {def names out} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    set entries {}
    foreach entry [split [string range $text $start $end] \;] {
        if {![regexp {^\s*- (\S+)} $entry -> name]} continue
        if {![dict exists $wanted $name]} continue
        set routing [string first "+ ROUTED" $entry]
        if {$routing < 0} { error "$name has no routing in $def" }
        lappend entries "- $name [string range $entry $routing end] ;"
    }
    if {[llength $entries] != [dict size $wanted]} {
        error "[llength $entries] of [dict size $wanted] routed nets found in $def"
    }
    regexp {DESIGN (\S+) ;} $text -> design
    regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units
    set channel [open $out w]
    puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
    puts $channel "DESIGN $design ;\nUNITS DISTANCE MICRONS $units ;"
    puts $channel "NETS [llength $entries] ;\n[join $entries \n]\nEND NETS\nEND DESIGN"
    close $channel
}

# Checks and reports

# A routed layout with faults, antenna nets or open nets fails the stage
proc check_routed {faults antenna_nets} {
    set problems {}
    if {$faults > 0} { lappend problems "$faults router faults" }
    if {$antenna_nets > 0} { lappend problems "$antenna_nets antenna nets" }
    if {![design_is_routed -verbose]} { lappend problems "open nets" }
    if {$problems ne {}} {
        error "routed layout: [join $problems {, }]"
    }
    puts "routed layout: no router faults, antenna nets or open nets"
}

# The ECO's layout, written before any extraction
proc write_layout {name} {
    global out_dir
    global_connect
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
    write_verilog $out_dir/$name.v
}

# Slew and capacitance misses against the Liberty limits, with the logic
# cells counted without fill and taps. Each corner is reported on its own,
# since without -corner report_check_types lists no pins.
proc report_electrical {name} {
    report_to $name {
        foreach corner {slow fast} {
            report_check_types -max_slew -max_capacitance -violators -digits 3 -corner $corner
        }
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr cells }
    }
    set figures [dict create \
        slew_misses [sta::max_slew_violation_count] \
        cap_misses [sta::max_capacitance_violation_count] \
        slew_slack_ps [format %.1f [sta::max_slew_check_slack]] \
        logic_cells $cells]
    puts "electrical $name: $figures"
    return $figures
}
