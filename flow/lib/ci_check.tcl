# Holds a placed database to its constraints, macros and supplies in one mode
source flow/lib/flow.tcl

set mode $::env(FLOW_MODE)
set database $::env(FLOW_CHECK_DB)
set failures {}

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, because
# its only rising arc is conditional, and shift holds every gate's SE at 1
# through scan_mode. The sequential files are read from copies without that
# condition, as sign-off times them, or the gated flops would all read as
# unconstrained in shift.
set icg_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $report_dir/liberty
foreach file [liberty_files slow $flow_vts] {
    if {[string match *_SEQ_* $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regsub -all $icg_condition $text {\1} text]} { error "no ICG condition found in $file" }
        set file $report_dir/liberty/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $file
}
foreach macro $macros { read_liberty [macro_liberty $macro] }
read_db $database

# Constraints as read, then the endpoints they leave out
utl::redirectStringBegin
read_constraints $mode
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages \n] {
    if {[regexp {not found|unconstrained endpoint|no clock|multiple clocks|combinational loop} $line]} {
        lappend failures "constraints ($mode): [string trim $line]"
    }
}

# Macros: placed, inside the core, on the grid, apart
set block_db [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block_db getCoreArea]
set macro_boxes {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a net of its kind, and each net with a grid and pins
set open_supplies 0
foreach inst [$block_db getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies > 10} { lappend failures "[expr {$open_supplies - 10}] more supply pins are open" }
foreach net [$block_db getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]]} { lappend failures "supply [$net getName] has no grid" }
    if {![llength [$net getBTerms]]} { lappend failures "supply [$net getName] has no pins" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "ci check of $database ($mode): [llength $failures] failures"
    exit 1
}
puts "ci check of $database ($mode): clean"
