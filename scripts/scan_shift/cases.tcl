# Bad inputs for the chain reader and the shift benches

# chains CASE_DIR SCRATCH_DIR, tile CASE_DIR BENCH RUN_FLAGS ARGS_FILE NETLIST
# CHAINS, or top CASE_DIR BENCH RUN_FLAGS ARGS_FILE
lassign $argv level case_dir bench run_flags args_file tile_netlist tile_chains

proc read_case {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set expect ""
    set netlist netlist.v
    set body {}
    foreach line $lines {
        if {[regexp {^# expect: (.*)$} $line -> text]} {
            set expect $text
        } elseif {[regexp {^# netlist: (\S+)$} $line -> name]} {
            set netlist $name
        } elseif {![string match #* $line]} {
            lappend body $line
        }
    }
    if {$expect eq ""} { error "$file has no '# expect:' line" }
    return [list $expect $netlist $body]
}

# Run a command, and judge its exit and output against the expectation
proc judge {name expect command} {
    global failures cases
    incr cases
    set failed [catch {exec {*}$command 2>@1} output]
    set output [string map {"child process exited abnormally" ""} $output]
    set last [lindex [split [string trim $output] \n] end]
    if {$expect eq "pass"} {
        if {$failed} {
            puts "$name: WRONG, failed where it should pass: $last"
            incr failures
        } else {
            puts "$name: passes, as it should"
        }
    } elseif {!$failed} {
        puts "$name: WRONG, passed where it should fail"
        incr failures
    } elseif {[string first $expect $output] < 0} {
        puts "$name: WRONG, failed without '$expect': $last"
        incr failures
    } else {
        foreach line [split $output \n] {
            if {[string first $expect $line] >= 0} break
        }
        puts "$name: fails as it should: $line"
    }
}

set failures 0
set cases 0

# The cases that change a bench's settings prove something only where the
# bench passes as it stands
if {$level ne "chains"} {
    set channel [open $args_file]
    set chain_args [string trim [read $channel]]
    close $channel
    judge "$level bench, chain files as they stand" pass [list $bench {*}$chain_args {*}$run_flags]
}

switch $level {
    chains {
        # Chain files against the small netlist
        set scratch $bench
        file mkdir $scratch
        foreach file [lsort [glob -directory $case_dir *.chains]] {
            lassign [read_case $file] expect netlist
            judge [file tail $file] $expect [list tclsh scripts/scan_shift/chains.tcl args $scratch/case.args \
                $case_dir/$netlist $file "0 1"]
        }
    }
    tile {
        # The tile's real chains with one length or polarity changed
        foreach file [lsort [glob -directory $case_dir *.edit]] {
            lassign [read_case $file] expect netlist body
            set arguments {}
            foreach argument $chain_args {
                regexp {^\+chain(\d+)=(\d+):(\d+):([01])$} $argument -> slot index length inverted
                foreach edit $body {
                    lassign $edit field chain change
                    if {$chain != $index} continue
                    switch $field {
                        length {
                            set length [expr {$length + $change}]
                            set inverted [expr {$length % 2}]
                        }
                        inverted { set inverted [expr {1 - $inverted}] }
                        default { error "$file: unknown edit '$edit'" }
                    }
                }
                lappend arguments "+chain$slot=$index:$length:$inverted"
            }
            judge [file tail $file] $expect [list $bench {*}$arguments {*}$run_flags]
        }

        # Missing inputs, through make
        foreach name {MAKEFLAGS MAKELEVEL MFLAGS} { unset -nocomplain env($name) }
        foreach file [lsort [glob -directory $case_dir *.make]] {
            lassign [read_case $file] expect netlist body
            judge [file tail $file] $expect [list make --no-print-directory -j1 scan-shift-tile \
                SCAN_TILE_NETLIST=$tile_netlist SCAN_TILE_CHAINS=$tile_chains {*}$body]
        }
    }
    top {
        # The top bench with one of its settings wrong
        foreach file [lsort [glob -directory $case_dir *.top]] {
            lassign [read_case $file] expect netlist body
            judge [file tail $file] $expect [list $bench {*}$chain_args {*}$run_flags {*}[join $body]]
        }
    }
    default { error "unknown level '$level'" }
}

if {$failures} {
    puts "SCAN CASES FAIL: $failures of $cases cases"
    exit 1
}
puts "SCAN CASES PASS: $cases cases"
