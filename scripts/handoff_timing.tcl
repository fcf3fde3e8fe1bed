# Liberty view of one level in one mode at one corner

source flow/lib/asap7.tcl
source flow/$::env(HANDOFF_LEVEL)/setup.tcl
set out_dir $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# View SDC
# The mode's SDC without its port driver, because write_timing_model would
# count the driver's delay into every arc of the view. Its input delays are
# left out as well. The model sets its own arrivals at the inputs, and the
# check measurement below launches each input from each clock in turn, which
# an input delay with a reference pin would not allow, since OpenSTA can
# neither unset it nor replace it with another clock's.
set mode_sdc $out_dir/$design.$mode.sdc
set channel [open $mode_sdc]
set lines [split [regsub -all {\\\n\s*} [read $channel] { }] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay)\s}]
if {[llength [lsearch -all -regexp $kept {^[^#]*(set_driving_cell|set_input_delay)}]]} {
    error "$mode_sdc sets a driving cell or an input delay in a form that the view SDC cannot leave out"
}
set view_sdc $out_dir/logs/$design.$mode.view.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
puts "view SDC $view_sdc: [expr {[llength $lines] - [llength $kept]}] set_driving_cell and set_input_delay lines left out"

# The tile's views that the top's sign-off read, copied and checked by the caller
if {[info exists tile_libs]} {
    set tile_view [lsearch -all -inline $::env(HANDOFF_TILE_VIEWS) *_$corner.lib]
    if {[llength $tile_view] != 1} { error "no checked view of the tile at the $corner corner" }
}

# Cells of this corner only, since with several corners loaded
# write_timing_model gives every view the slow clock-to-output
#
# The kit's ICG passes a rising edge only under a condition that OpenSTA
# reads as false once SE is held at 1, as scan_mode holds it in shift. The
# sequential files are read from copies without it, as sign-off reads them.
set icg_condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out_dir/logs/liberty
foreach file [liberty_files $corner $flow_vts] {
    if {[string match *_SEQ_* $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regsub -all $icg_condition $text {\1} text]} { error "no ICG condition found in $file" }
        set file $out_dir/logs/liberty/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $file
}
foreach macro $macros { read_liberty [macro_liberty $macro] }
if {[info exists tile_libs]} { read_liberty $tile_view }

read_db $::env(HANDOFF_DB)
read_spef $out_dir/$design.$corner_code($corner).spef
report_parasitic_annotation

set ::timing_view 1
set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]

# The chip's tree delivers the clock to the port
set_clock_latency -source 0 [all_clocks]

# write_timing_model gives each input's setup and hold, and each path from
# an input to an output, at one input slew, and leaves the SDC's derates
# out. As for the flow's tile views, the model is written at each slew
# below and each input's setup and hold is measured again at each slew,
# under the derates and without them.
set library ${design}_${mode}_$corner
set view_slews {0 40 80 160 320}
set data_inputs [all_inputs -no_clocks]
file mkdir $out_dir/logs/views
set models {}
foreach slew $view_slews {
    set_input_transition $slew $data_inputs
    set model $out_dir/logs/views/${library}_$slew.lib
    write_timing_model -library_name $library $model
    lappend models $model
    puts "model at $slew ps: $model"
}

source scripts/input_checks.tcl
foreach kind {derated plain} {
    if {$kind eq "plain"} { unset_timing_derate }
    foreach slew $view_slews {
        set_input_transition $slew $data_inputs
        set file $out_dir/logs/views/${library}_checks_${kind}_$slew.tsv
        input_checks $file
        lappend checks($kind) $file
        puts "checks $kind at $slew ps: $file"
    }
}

# Each clock's latency to its earliest and latest sink, with the internal
# clock tree path of a hardened tile's view counted in, at the first slew and
# without derates, as the model is written. The join below writes these
# whole latencies into the view's clock tree paths, where the model gives
# only the network part up to the sink's pin.
unset_timing_derate
set_input_transition [lindex $view_slews 0] $data_inputs
set latency_report $out_dir/logs/views/${library}_clock_latency.txt
report_clock_latency -include_internal_latency -digits 5 > $latency_report
puts "clock latency: $latency_report"

# Every input with a table carries a max_transition of 160 ps, the limit on
# the tile's pins that the top was signed with. The tables run on to 320 ps,
# so the chip's repair stays well inside them. The kit's own 320 ps would not
# do, since an input net adds up to 6.6 ps of slew before its first cell
# (tile, slow corner), which would then break the kit's limit. Clock inputs
# get none, because the models give their arcs for a 0 ps edge at the port.
set view_max_transition 160
puts [exec python3 scripts/handoff_slew_tables.py --out $out_dir/$library.lib \
    --slews {*}$view_slews --models {*}$models \
    --plain-checks {*}$checks(plain) --derated-checks {*}$checks(derated) \
    --max-transition $view_max_transition --clock-latency $latency_report]
