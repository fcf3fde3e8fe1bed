# Flat timing of sce with its eight tiles, one mode and one corner a session

source flow/lib/asap7.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set tile_dir $::env(FLAT_TILE)
set report_dir $::env(FLAT_DIR)
set session ${mode}_$corner
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sce.$mode.sdc"}]
if {$corner ni {slow fast}} { error "corner $corner: slow or fast" }

# Inputs
set top_netlist $top_dir/layout/final.v
set tile_netlist $tile_dir/layout/final.v
# signoff names its extractions by the corner's Liberty set: SS, TT, FF
set spef_name [dict get {slow SS fast FF} $corner]
set top_spef $top_dir/parasitics/$spef_name.spef
set tile_spef $tile_dir/parasitics/$spef_name.spef
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
    if {![file readable $file]} { error "missing input $file" }
}
file mkdir $report_dir $report_dir/liberty
file delete $report_dir/$session.rpt $report_dir/$session.figures

set start_time [clock seconds]
proc progress {text} {
    puts stderr "flat_timing: $text, [expr {[clock seconds] - $::start_time}] s"
}

# Run a step with its messages captured. Any warning or error fails the
# session, since a name the reader skipped leaves a path untimed.
proc checked {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error "$step: $message" }
    set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $complaints]} {
        error "$step: [llength $complaints] messages, the first: [lindex $complaints 0]"
    }
    return $text
}

# Liberty
# The kit's adder cells (FAx1, HAxp5) have arcs from one output to another,
# which the reader drops with warning 1212. Synthesis maps no adder cell, and
# the session stops below if one appears.
suppress_msg 1212

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because its only rising arc is conditional. Read copies of the sequential
# files with that condition removed, or the tiles lose their clock in shift.
set icg_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach file [liberty_files $corner {R L SL}] {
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
    checked "read_liberty $file" [list read_liberty $file]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    checked "read_liberty $macro" [list read_liberty [macro_liberty $macro]]
}

# Netlists
progress "netlists"
# The tile's netlist defines sce_tile, which the top instantiates eight times.
checked "read_verilog $tile_netlist" [list read_verilog $tile_netlist]
checked "read_verilog $top_netlist" [list read_verilog $top_netlist]
checked "link_design" {link_design sce}

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == sce_tile" *] { get_full_name $tile }]]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    error "the top holds tiles {$tiles}, not u_tile_0 to u_tile_7"
}
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
if {[llength $srams] != 6} { error "the top holds [llength $srams] SRAMs, not 6" }
set adders [get_cells -hierarchical -filter "ref_name =~ FAx1_* || ref_name =~ HAxp5_*" *]
if {[llength $adders]} { error "[llength $adders] adder cells, whose arcs the reader drops" }

# Parasitics
progress "parasitics"
proc read_parasitics {} {
    global top_spef tile_spef tiles
    checked "read_spef $top_spef" [list read_spef $top_spef]
    foreach tile $tiles {
        checked "read_spef -path $tile" [list read_spef -path $tile $tile_spef]
    }
}
read_parasitics

# Parasitic annotation
progress "annotation"
# A driver without parasitics is allowed only where it reaches no load pin,
# as an unused input port does, because no path runs through it.
set annotation [checked "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
          $annotation -> unannotated_count unannotated_list partial_count partial_list]} {
    error "report_parasitic_annotation: output not understood"
}
# Drivers are listed one a line after a single space, and the loads that a
# partly annotated driver misses follow it, indented further.
set unannotated [regexp -all -inline -line {^ \S.*$} $unannotated_list]
set partial [regexp -all -inline -line {^ \S.*$} $partial_list]
if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    error "report_parasitic_annotation: driver lists do not match their counts"
}
proc has_load {driver} {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} { error "report_parasitic_annotation: driver $driver not found" }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load]} { incr loads }
    }
    $connected finish
    return $loads
}
set allowed {}
set missing [lmap driver $partial { string trim $driver }]
foreach driver $unannotated {
    set driver [string trim $driver]
    if {[has_load $driver]} { lappend missing $driver } else { lappend allowed $driver }
}
if {[llength $missing]} {
    error "[llength $missing] drivers lack parasitics to some or all of their loads, among them [lrange $missing 0 4]"
}

# Constraints
progress "constraints"
# Port budgets count from the mean clock arrival at the top's own registers,
# as sign-off measures it with the tiles and SRAMs as macros. The SDC helper
# would take every register of the flat netlist, so while the SDC is read it
# sees only the top's.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set pins [expr {[lsearch -regexp $args {^-(clock|data|async|output)_pins$}] >= 0}]
    set found {}
    foreach object [all_registers_flat {*}$args] {
        set instance [expr {$pins ? [$object instance] : $object}]
        if {[regexp {^u_tile_\d+/} [get_full_name $instance]]} continue
        if {[string match fakeram_* [get_property $instance ref_name]]} continue
        lappend found $object
    }
    return $found
}
set failed [catch {checked "source $sdc" [list source $sdc]} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$failed} { error $message }

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The fakeram views are typical only, so their instances get 10% either way.
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# The SDC asks for arrivals while it is read, and the timer then keeps each
# net's reduced model, which its later loads would not reach.
read_parasitics

# Figures
# Each figure is name, value, limit and verdict. Slack is judged against 0,
# latency against its cap.
set figures {}
proc figure {name value relation limit {note ""}} {
    global figures
    set pass [expr "$value $relation $limit"]
    lappend figures [list $name $value "$relation $limit" [expr {$pass ? "PASS" : "FAIL"}] $note]
}

# Setup and hold
progress "setup and hold"
# Every endpoint counts once, in the class of its worst path: inside one tile,
# between a tile and the top, or top only. A path end is freed once timing
# changes, so its figures and text are taken at once.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
proc path_text {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    return [sta::redirect_string_end]
}
proc path_line {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    return [list [sta::time_sta_ui [$path_end slack]] $start $end]
}
proc in_tile {name} { regexp {^u_tile_\d+/} $name }

set classes {inside boundary top}
set class_title(inside) "inside a tile"
set class_title(boundary) "between a tile and the top"
set class_title(top) "top only"

set sections {}
foreach delay {max min} check {setup hold} {
    progress "$check paths"
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
                       -endpoint_path_count 1 -sort_by_slack]
    foreach class $classes {
        set tns($class) 0.0
        set violations($class) 0
        set listed($class) {}
        set worst($class) ""
    }
    foreach path_end $path_ends {
        lassign [path_line $path_end] slack start end
        set class [expr {[in_tile $start] && [in_tile $end] ? "inside" : [in_tile $start] || [in_tile $end] ? "boundary" : "top"}]
        if {$slack < 0} {
            set tns($class) [expr {$tns($class) + $slack}]
            incr violations($class)
        }
        if {[llength $listed($class)] < 10} { lappend listed($class) [list $slack $start $end] }
        if {$worst($class) eq ""} { set worst($class) [path_text $path_end] }
    }
    lappend sections "[string totitle $check]: [llength $path_ends] endpoints"
    if {![llength $path_ends]} { error "no constrained $check path" }
    figure ${check}_wns_ps [format %.1f [sta::time_sta_ui [[lindex $path_ends 0] slack]]] >= 0
    figure ${check}_tns_ps [format %.1f [tcl::mathop::+ 0.0 {*}[lmap class $classes { set tns($class) }]]] >= 0
    figure ${check}_violations [tcl::mathop::+ {*}[lmap class $classes { set violations($class) }]] <= 0
    foreach class $classes {
        if {![llength $listed($class)]} {
            lappend figures [list ${check}_wns_${class}_ps - ">= 0" FAIL "no constrained path"]
            continue
        }
        figure ${check}_wns_${class}_ps [format %.1f [lindex $listed($class) 0 0]] >= 0
        figure ${check}_tns_${class}_ps [format %.1f $tns($class)] >= 0
        figure ${check}_violations_$class $violations($class) <= 0
        set block "Worst $check paths $class_title($class)"
        foreach line $listed($class) {
            append block \n [format "  %10.1f  %s -> %s" {*}$line]
        }
        lappend sections $block $worst($class)
    }
}
unset path_ends

# Clock insertion and skew to the tile flops
progress "clock latency"
# Latency is the late arrival of the active edge at each tile register's
# clock pin, with the driving cell at the port and the 5% derate, as at
# sign-off. The caps apply at the slow corner.
proc active_edge {reference} {
    global edge_of
    if {![info exists edge_of($reference)]} {
        set edge_of($reference) ""
        foreach arc_set [[get_lib_cells */$reference] timing_arc_sets] {
            if {[$arc_set role] eq "Reg Clk to Q"} {
                set edge_of($reference) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
            }
        }
        if {$edge_of($reference) eq ""} { error "$reference has no clock-to-output arc" }
    }
    return $edge_of($reference)
}

set insertion_cap_ps 595
set skew_cap_ps 100
if {$corner eq "slow"} {
    foreach tile $tiles { set latencies($tile) {} }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![regexp {^(u_tile_\d+)/} [get_full_name $pin] -> tile]} continue
        set edge [active_edge [get_property [$pin instance] ref_name]]
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no $edge clock arrival"
        }
        lappend latencies($tile) $arrival
    }
    set all_latencies {}
    set block "Clock latency to the tile registers\n"
    append block [format "  %-10s %10s %10s %10s %10s" tile registers latest earliest spread]
    foreach tile $tiles {
        if {![llength $latencies($tile)]} { error "$tile has no clocked register" }
        set latest [tcl::mathfunc::max {*}$latencies($tile)]
        set earliest [tcl::mathfunc::min {*}$latencies($tile)]
        lappend all_latencies {*}$latencies($tile)
        figure ${tile}_insertion_ps [format %.1f $latest] <= $insertion_cap_ps
        figure ${tile}_skew_ps [format %.1f [expr {$latest - $earliest}]] <= $skew_cap_ps
        append block \n [format "  %-10s %10d %10.1f %10.1f %10.1f" $tile [llength $latencies($tile)] \
                             $latest $earliest [expr {$latest - $earliest}]]
    }
    lappend sections $block
    set latest [tcl::mathfunc::max {*}$all_latencies]
    set earliest [tcl::mathfunc::min {*}$all_latencies]
    figure tile_insertion_ps [format %.1f $latest] <= $insertion_cap_ps
    figure tile_skew_ps [format %.1f [expr {$latest - $earliest}]] <= $skew_cap_ps
}

# SRAM read paths
progress "SRAM read paths"
# Only the read data leaves an SRAM, so these are the paths from its
# instances. At the slow corner the read is also stretched to 330 ps, the
# figure the plan designs for in place of the typical view's 218 ps.
proc sram_read {name delay title} {
    global srams sections
    set path_ends [find_timing_paths -path_delay $delay -from $srams -sort_by_slack]
    if {![llength $path_ends]} { error "no timed path from the SRAMs" }
    set path_end [lindex $path_ends 0]
    figure $name [format %.1f [sta::time_sta_ui [$path_end slack]]] >= 0 estimate
    lappend sections $title [path_text $path_end]
}
sram_read sram_read_setup_ps max "SRAM read, setup, as the view gives it (estimate)"
sram_read sram_read_hold_ps min "SRAM read, hold, as the view gives it (estimate)"
if {$corner eq "slow"} {
    set_timing_derate -cell_delay -late [expr {330.0 / 218.0}] $srams
    sram_read sram_read_330_setup_ps max "SRAM read, setup, with a 330 ps read (estimate)"
    set_timing_derate -cell_delay -late 1.10 $srams
}

# Report
progress "report"
set channel [open $report_dir/$session.rpt w]
puts $channel "Flat timing of sce, mode $mode, corner $corner"
puts $channel ""
puts $channel "Top: $top_netlist, $top_spef"
puts $channel "Tiles: $tile_netlist, $tile_spef, as $tiles"
puts $channel "Constraints: $sdc"
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $chosen -> clock pin
    puts $channel "Port budgets of $clock count from $pin, nearest the mean of the top's own registers."
}
puts $channel "SRAM figures rest on the fakeram typical views and are estimates."
puts $channel ""
puts $channel [format "%-28s %12s  %-7s %-7s %s" figure value limit verdict note]
foreach line $figures {
    puts $channel [format "%-28s %12s  %-7s %-7s %s" {*}$line]
}
puts $channel ""
puts $channel "Drivers without parasitics, allowed as they reach no load: [llength $allowed] $allowed"
foreach section $sections {
    puts $channel ""
    puts $channel [string trimright $section]
}
close $channel

set channel [open $report_dir/$session.figures w]
foreach line $figures {
    puts $channel [format "%-12s %-28s %12s  %-7s %-7s %s" $session {*}$line]
}
close $channel

set failures [llength [lsearch -all -index 3 $figures FAIL]]
puts "$session: [llength $figures] figures, $failures failed, see $report_dir/$session.rpt"
if {$failures} { exit 1 }
