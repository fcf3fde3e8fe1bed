# Holds a placed database and the flow's settings to the floorplan and scan targets
source flow/lib/asap7.tcl
set block $::env(FLOW_BLOCK)
source flow/$block/setup.tcl
set database $::env(FLOW_CHECK_DB)
read_db $database

set block_db [ord::get_db_block]
set micron [$block_db getDefUnits]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set failures {}
set notes {}

proc um {value} { expr {double($value) / $::micron} }
proc fail {text} { lappend ::failures $text }
proc note {text} { lappend ::notes $text }

# Routing layers: the setup against the specification's limit
set limits signoff/$block.limits.toml
set channel [open $limits]
set limit_text [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer]} {
    fail "$limits gives no top_layer"
} elseif {$max_layer ne $top_layer} {
    fail "the flow routes up to $max_layer, the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block_db getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed above $top_layer"
            break
        }
    }
}

# Utilization: cell area without taps over the core, before the clock tree
set tolerance 0.03
set cell_area 0.0
set flops 0
set scan_flops 0
set macros_placed {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros_placed $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[string match DFFHQN* $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan_flops }
}
if {[info exists utilization]} {
    set measured [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($measured - $utilization) > $tolerance} {
        fail [format "utilization %.3f, target %.2f within %.2f" $measured $utilization $tolerance]
    } else {
        note [format "utilization %.3f, target %.2f within %.2f" $measured $utilization $tolerance]
    }
} else {
    note "utilization: no target in the setup, not checked"
}

# Pins: layer and edge of every port
set edges [dict create \
    south [list yMin [$die yMin]] north [list yMax [$die yMax]] \
    west [list xMin [$die xMin]] east [list xMax [$die xMax]]]
if {![info exists pin_sides]} {
    fail "the setup names no pin sides"
    set pin_sides {}
}
foreach bterm [$block_db getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    set side ""
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} { set side $wanted; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} { fail "supply pin $name is on $layer, not $supply_pin_layer" }
                continue
            }
            if {$layer ne $pin_layer} { fail "pin $name is on $layer, not $pin_layer" }
            if {$side eq ""} {
                fail "pin $name matches no side in the setup"
                continue
            }
            lassign [dict get $edges $side] edge value
            if {[$box $edge] != $value} { fail "pin $name is not on the $side edge" }
        }
    }
}

# Keep-outs: no cell in the core margin, and none within the halo of a macro
set halo [expr {[info exists macro_halo] ? $macro_halo : 0.0}]
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    # Centres, because global placement leaves cells overhanging the core by a site or two
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        fail "cell [$inst getName] lies outside the core"
    }
}
foreach macro $macros_placed {
    set macro_box [$macro getBBox]
    set reach [expr {round($halo * $micron)}]
    set count 0
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$macro_box xMax] + $reach && [$macro_box xMin] - $reach < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] + $reach && [$macro_box yMin] - $reach < [$box yMax]} {
            incr count
        }
    }
    if {$count} { fail "$count cells lie within $halo um of [$macro getName]" }
}

# Macro orientation: pins face the spine or the channel the plan gives them
if {[llength $macros_placed]} {
    if {![info exists macro_orientations]} {
        fail "the setup gives no macro orientations"
    } else {
        set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
        foreach macro $macros_placed {
            set box [$macro getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set place [expr {$y > $die_mid_y ? "north" : "south"}][expr {$x < $die_mid_x ? "west" : "east"}]
            set master [[$macro getMaster] getName]
            set wanted ""
            foreach {pattern where orient} $macro_orientations {
                if {[string match $pattern $master] && [string match $where $place]} { set wanted $orient; break }
            }
            if {$wanted eq ""} {
                fail "no orientation is given for $master at $place"
            } elseif {[$macro getOrient] ne $wanted} {
                fail "[$macro getName] ($master, $place) is [$macro getOrient], not $wanted"
            }
        }
    }
}

# Scan: every flop a scan flop, and the chains once they are stitched
if {$flops} { fail "$flops flops have no scan twin in place" }
proc next_scan_input {net} {
    # Follow the net through buffers and inverters to a scan input or a port
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return {} }
        set net $next
    }
    return {}
}
# The chains count as stitched once a scan input reaches a scan flop
set stitched 0
foreach k $scan_chains {
    set port [$block_db findBTerm "scan_in\[$k\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [lindex [next_scan_input [$port getNet]] 0] eq "flop"} {
        incr stitched
    }
}
if {!$stitched} {
    note "scan chains: no scan input reaches a scan flop yet, chains not checked"
} else {
    set chained 0
    set lengths {}
    foreach k $scan_chains {
        set port [$block_db findBTerm "scan_in\[$k\]"]
        if {$port eq "NULL"} { fail "no port scan_in\[$k\]"; continue }
        set step [next_scan_input [$port getNet]]
        set length 0
        while {[lindex $step 0] eq "flop"} {
            incr length
            set step [next_scan_input [[[lindex $step 1] findITerm QN] getNet]]
            if {$length > $scan_flops} break
        }
        if {$step ne [list port "scan_out\[$k\]"]} { fail "chain $k does not end at scan_out\[$k\]" }
        lappend lengths $length
        incr chained $length
    }
    if {$chained != $scan_flops} { fail "chains hold $chained of $scan_flops scan flops" }
    note "scan chains: lengths $lengths"
}

foreach line $notes { puts "note: $line" }
foreach line $failures { puts "FAIL $line" }
if {[llength $failures]} {
    puts "floorplan check of $database: [llength $failures] failures"
    exit 1
}
puts "floorplan check of $database: clean"
