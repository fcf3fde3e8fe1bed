# Channels between the top's tiles and SRAMs

source flow/lib/asap7.tcl
set failures 0

proc um {value} { expr {double($value) / $::micron} }

# Overlap of two intervals, negative where they are apart
proc overlap {low_a high_a low_b high_b} {
    expr {min($high_a, $high_b) - max($low_a, $low_b)}
}

proc touches {box x0 y0 x1 y1} {
    expr {[overlap [$box xMin] [$box xMax] $x0 $x1] > 0 && [overlap [$box yMin] [$box yMax] $y0 $y1] > 0}
}

source flow/sce/setup.tcl
set top_db $::env(CHECK_TOP_DB)
if {![file exists $top_db]} {
    puts "CHANNELS FAIL missing database $top_db"
    exit 1
}

# A DEF needs the kit's, the SRAMs' and the tile's LEFs, which a database holds already
if {[file extension $top_db] eq ".def"} {
    if {[info exists ::env(CHECK_TILE_LEF)]} { set tile_lef $::env(CHECK_TILE_LEF) }
    read_lef $tech_lef
    foreach lef [cell_lefs {R L SL}] { read_lef $lef }
    foreach macro $macros { read_lef [macro_lef $macro] }
    read_lef $tile_lef
    read_def $top_db
} else {
    read_db $top_db
}
set block_db [ord::get_db_block]
set micron [$block_db getDefUnits]

set tiles {}
set srams {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tiles $inst
    } elseif {$master in $macros} {
        lappend srams $inst
    }
}
puts "top $top_db: [llength $tiles] tiles, [llength $srams] SRAMs"
if {[llength $tiles] == 0 || [llength $srams] == 0} {
    puts "CHANNELS FAIL no $tile_master or no SRAM in $top_db"
    exit 1
}
foreach inst [concat $tiles $srams] {
    if {![$inst isPlaced]} {
        puts "CHANNELS FAIL [$inst getName] is not placed"
        exit 1
    }
}

# A channel is the gap between two macro outlines that face each other with
# no third macro in between. Only tile to tile and tile to SRAM channels are
# held to the 12 um limit. Two tiles that face across the spine are the spine,
# and two SRAMs bound a channel for the spine's own logic.
set channel_limit 12.0
set all_macros [concat $tiles $srams]
set judged 0
puts [format "%-26s %-26s %-10s %9s  %s" "macro" "macro" "direction" "gap um" "result"]
foreach first $all_macros {
    foreach second $all_macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x0 [expr {min([$a xMax], [$b xMax])}]
        set x1 [expr {max([$a xMin], [$b xMin])}]
        set y0 [expr {min([$a yMax], [$b yMax])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        if {$y0 > $y1} {
            set direction x
            set gap [um [expr {$x1 - $x0}]]
            lassign [list $y1 $y0] y0 y1
        } elseif {$x0 > $x1} {
            set direction y
            set gap [um [expr {$y1 - $y0}]]
            lassign [list $x1 $x0] x0 x1
        } else {
            continue
        }
        if {$gap < 0} {
            puts "CHANNELS FAIL [$first getName] overlaps [$second getName]"
            incr failures
            continue
        }

        set blocked 0
        foreach other $all_macros {
            if {$other eq $first || $other eq $second} continue
            if {[touches [$other getBBox] $x0 $y0 $x1 $y1]} { set blocked 1; break }
        }
        if {$blocked} continue

        set tile_count [expr {([lsearch -exact $tiles $first] >= 0) + ([lsearch -exact $tiles $second] >= 0)}]
        if {$tile_count == 2 && $direction eq "y"} {
            set result "spine, not judged"
        } elseif {$tile_count == 0} {
            set result "between SRAMs, not judged"
        } elseif {$gap <= $channel_limit} {
            set result "pass"
            incr judged
        } else {
            set result "FAIL, limit $channel_limit um"
            incr judged
            incr failures
        }
        puts [format "%-26s %-26s %-10s %9.3f  %s" [$first getName] [$second getName] $direction $gap $result]
    }
}
if {$judged == 0} {
    puts "CHANNELS FAIL no tile channel found in $top_db"
    exit 1
}

if {$failures} {
    puts "CHANNELS FAIL $failures channels"
    exit 1
}
puts "CHANNELS PASS"
exit 0
