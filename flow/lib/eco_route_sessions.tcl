#!/usr/bin/env tclsh
# ECO routing of a block (flow/BLOCK/eco_route.tcl) in one or more sessions.
#
# Each session starts from the ECO's DEF, holds the kept nets as special
# wires and routes the changed ones. A session that ends with faults against
# held nets adds those nets to eco_release.txt and fails; the next session
# routes them again from their global route. A second detailed_route in the
# same session stops on the released net's guides (DRT-0218), hence new
# sessions. The stage fails when a session releases nothing new, or when the
# level's eco_release_rounds are spent.

source flow/lib/asap7.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set block $::env(FLOW_BLOCK)
set out_dir $::env(FLOW_OUT)
set threads $::env(FLOW_THREADS)
set release_file $out_dir/eco_release.txt
file delete $release_file

proc released_count {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [llength [split [string trim [read $channel]] \n]]
    close $channel
    return $count
}

# The session's own lines, and its last lines when it failed
proc session_summary {log failed} {
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^(eco:|routed layout|Error)} $line]} { puts "  $line" }
    }
    if {$failed} { puts [join [lrange $lines end-15 end] \n] }
}

for {set session 1} {$session <= $eco_release_rounds + 1} {incr session} {
    set log $out_dir/logs/eco_route_$session.log
    set before [released_count $release_file]
    puts "$block eco_route session $session of at most [expr {$eco_release_rounds + 1}], log in $log"
    set started [clock seconds]
    set failed [catch {
        exec openroad -no_init -no_splash -exit -threads $threads flow/$block/eco_route.tcl > $log 2>@1
    }]
    puts "  [expr {[clock seconds] - $started}] s, [expr {$failed ? {failed} : {routed}}]"
    session_summary $log $failed
    if {!$failed} {
        puts "$block eco_route: routed in $session session(s), [released_count $release_file] held nets released"
        exit 0
    }
    if {[released_count $release_file] == $before} {
        puts stderr "$block eco_route: session $session failed and released no held net"
        exit 1
    }
}
puts stderr "$block eco_route: faults remain after $eco_release_rounds release rounds"
exit 1
