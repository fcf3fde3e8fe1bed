#!/usr/bin/env tclsh
# Hand-off views of one level (tclsh scripts/handoff.tcl LEVEL OUT_DIR [LAYOUT])

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: handoff.tcl LEVEL OUT_DIR \[LAYOUT\]"
    exit 2
}
lassign $argv level out_dir layout

source flow/lib/asap7.tcl
source flow/$level/setup.tcl
if {$layout eq ""} {
    set layout [expr {[info exists layout_name] ? $layout_name : "final"}]
}
set threads [expr {[info exists env(HANDOFF_THREADS)] ? $env(HANDOFF_THREADS) : 2}]
set signoff_dir [expr {[info exists env(HANDOFF_SIGNOFF)] ? $env(HANDOFF_SIGNOFF) : "build/signoff"}]/$level
set modes [lsort [array names sdc]]
set corners {slow typical fast}

proc fail {message} {
    puts stderr "handoff $::level: $message"
    exit 1
}

proc require {file} {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
    return $file
}

set report [require $signoff_dir/report.json]
set channel [open $report]
set signed_inputs [read $channel]
close $channel

# The SPEF and effective SDC hold only for the files that the sign-off run
# read, which it records by digest. Each such file is copied first and the
# copy is checked, since the flow may write the original again meanwhile.
proc signed_copy {source target} {
    require $source
    file copy -force $source $target
    set pattern "\"[string map {. \\.} $source]\":\\s*\"(\[0-9a-f\]+)\""
    if {![regexp $pattern $::signed_inputs -> signed]} {
        fail "$::report has no digest of $source"
    }
    if {$signed ne [lindex [exec sha256sum $target] 0]} {
        fail "$source is not the file that the sign-off run in $::signoff_dir read"
    }
}

file delete -force $out_dir
file mkdir $out_dir/logs
puts "handoff $level: layout $layout and the sign-off run in $signoff_dir into $out_dir"

signed_copy build/flow/$level/$layout.odb $out_dir/$design.odb
signed_copy build/flow/$level/$layout.gds $out_dir/$design.gds
foreach mode $modes {
    signed_copy $sdc($mode) $out_dir/$design.$mode.sdc
}
set tile_views {}
if {[info exists tile_libs]} {
    foreach file $tile_libs {
        signed_copy $file $out_dir/logs/[file tail $file]
        lappend tile_views $out_dir/logs/[file tail $file]
    }
}

foreach corner $corners {
    set code $corner_code($corner)
    file copy [require $signoff_dir/parasitics/$code.spef] $out_dir/$design.$code.spef
    foreach mode $modes {
        file copy [require $signoff_dir/timing/$mode/$code/effective.sdc] $out_dir/$design.$mode.$code.effective.sdc
    }
}

# A sign-off run started meanwhile would have emptied its folder
set channel [open $report]
if {[read $channel] ne $signed_inputs} { fail "$report changed while its files were copied" }
close $channel

# OpenROAD sessions, each checked by the files it must write
proc session {name script outputs args} {
    global out_dir threads
    set log $out_dir/logs/$name.log
    puts "handoff $::level: $name, log in $log"
    set start [clock seconds]
    set env_words [list HANDOFF_LEVEL=$::level HANDOFF_DESIGN=$::design HANDOFF_OUT=$out_dir \
                       HANDOFF_DB=$out_dir/$::design.odb HANDOFF_TILE_VIEWS=$::tile_views {*}$args]
    if {[catch {exec env {*}$env_words timeout 3600 \
                    openroad -no_init -no_splash -exit -threads $threads $script > $log 2>@1} message]} {
        fail "$name stopped ($message), see $log"
    }
    if {[catch {exec grep -m1 {^\[ERROR} $log} line] == 0} { fail "$name: $line" }
    foreach output $outputs { require $out_dir/$output }
    puts "handoff $::level: $name took [expr {[clock seconds] - $start}] s"
}

session layout scripts/handoff_layout.tcl [list $design.lef $design.v $design.phys.v]
foreach mode $modes {
    foreach corner $corners {
        session timing_${mode}_$corner scripts/handoff_timing.tcl [list ${design}_${mode}_$corner.lib] \
            HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
    }
}

puts "handoff $level: [llength [glob -directory $out_dir -types f *]] files in $out_dir"
