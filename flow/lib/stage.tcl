#!/usr/bin/env tclsh
# Runs one stage of a block (tclsh flow/lib/stage.tcl BLOCK STAGE) if its inputs changed

if {[llength $argv] != 2} {
    puts stderr "usage: stage.tcl BLOCK STAGE"
    exit 2
}
lassign $argv block stage

source flow/lib/asap7.tcl
source flow/$block/setup.tcl

if {![dict exists $stages $stage]} {
    puts stderr "stage.tcl: $block has no stage $stage (stages: [dict keys $stages])"
    exit 2
}
set spec [dict merge {after {} inputs {} env {} outputs {}} [dict get $stages $stage]]

# A variant (FLOW_VARIANT) runs beside the main build, never over it
set out_dir build/flow/$block
if {[info exists env(FLOW_VARIANT)]} { append out_dir .$env(FLOW_VARIANT) }
file mkdir $out_dir/logs $out_dir/reports

proc sha256 {text} {
    set channel [file tempfile temp]
    puts -nonewline $channel $text
    close $channel
    set digest [lindex [exec sha256sum $temp] 0]
    file delete $temp
    return $digest
}

proc file_digests {files} {
    set lines {}
    foreach name $files {
        if {![file isfile $name]} {
            puts stderr "stage.tcl: input $name is missing"
            exit 1
        }
        lappend lines [exec sha256sum $name]
    }
    return [join $lines \n]
}

proc tool_version {tool} {
    switch $tool {
        yosys    { return [exec yosys -V] }
        openroad { return [exec openroad -version] }
        default  { return $tool }
    }
}

# Inputs: the kit file, the stage's script and its own list. A stage that
# names its settings is keyed on their values instead of the whole setup, so
# a placement setting does not bring synthesis back.
set inputs [list flow/lib/asap7.tcl [dict get $spec script]]
if {[dict get $spec tool] eq "openroad"} { lappend inputs flow/lib/flow.tcl }
lappend inputs {*}[dict get $spec inputs]
set values {}
if {[dict exists $spec settings]} {
    foreach name [dict get $spec settings] { lappend values "$name [set $name]" }
} else {
    lappend inputs flow/$block/setup.tcl
}

set upstream {}
foreach before [dict get $spec after] {
    set stamp $out_dir/$before.stamp
    if {![file exists $stamp]} {
        puts stderr "stage.tcl: $block $before has not run"
        exit 1
    }
    set channel [open $stamp]
    lappend upstream "$before [lindex [split [read $channel] \n] 0]"
    close $channel
}

set settings {}
foreach name [lsort [array names env FLOW_*]] {
    if {$name ni {FLOW_THREADS FLOW_OUT}} { lappend settings "$name=$env($name)" }
}
dict for {name value} [dict get $spec env] { lappend settings "$name=$value" }

# The key covers content only, never file dates, so a fresh checkout or a
# touched file rebuilds nothing. A changed key upstream changes this one.
# A stage that runs its tools from a tclsh script names them (tools), so
# that their versions key it as a tool's own stage is keyed.
set listing [file_digests $inputs]
set version [tool_version [dict get $spec tool]]
if {[dict exists $spec tools]} { set version [lmap tool [dict get $spec tools] { tool_version $tool }] }
set key [sha256 [join [list $listing $values $upstream $settings $version] \n]]

set outputs [lmap name [dict get $spec outputs] { string cat $out_dir/ $name }]
set stamp $out_dir/$stage.stamp
set done 0
if {[file exists $stamp]} {
    set channel [open $stamp]
    set done [expr {[lindex [split [read $channel] \n] 0] eq $key}]
    close $channel
}
foreach name $outputs {
    if {![file exists $name]} { set done 0 }
}
if {$done} {
    puts "$block $stage: up to date"
    exit 0
}

# Run the tool
set log $out_dir/logs/$stage.log
set env(FLOW_BLOCK) $block
set env(FLOW_STAGE) $stage
set env(FLOW_OUT) $out_dir
dict for {name value} [dict get $spec env] { set env($name) $value }
if {![info exists env(FLOW_THREADS)]} { set env(FLOW_THREADS) 4 }
# A stage whose result depends on the thread count (the detailed router's)
# pins it, so that a rebuild repeats the signed layout
if {[dict exists $spec threads]} { set env(FLOW_THREADS) [dict get $spec threads] }
switch [dict get $spec tool] {
    yosys    { set command [list yosys -c [dict get $spec script]] }
    openroad { set command [list openroad -no_init -no_splash -exit -threads $env(FLOW_THREADS) [dict get $spec script]] }
    default  { set command [list {*}[dict get $spec tool] [dict get $spec script]] }
}
file delete $stamp
puts "$block $stage: running, log in $log"
set started [clock seconds]
if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts stderr "$block $stage: failed after [expr {[clock seconds] - $started}] s"
    catch {puts stderr [exec tail -n 30 $log]}
    exit 1
}
foreach name $outputs {
    if {![file exists $name]} {
        puts stderr "$block $stage: $name was not written"
        exit 1
    }
}

set channel [open $stamp w]
puts $channel $key
puts $channel $listing
foreach line $upstream { puts $channel "after $line" }
foreach line $settings { puts $channel "set $line" }
close $channel
puts "$block $stage: done in [expr {[clock seconds] - $started}] s"
