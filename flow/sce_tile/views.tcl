# sce_tile abstract and Liberty view for one corner, in a session of its own
#
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold at the top: one corner a session.
# The SDC leaves the driving cell out (timing_view), since the model would
# count it into every arc, and the test controls are left free, so that the
# scan ports keep their arcs for the top's shift mode.
source flow/lib/flow.tcl
source flow/lib/route.tcl

set corner $::env(FLOW_CORNER)
set ::timing_view 1
read_timing $corner
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_constraints func
foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
set_propagated_clock [all_clocks]
set_parasitic_model
# The timer reads extracted parasitics only from a SPEF: extraction alone
# leaves the wires unannotated, and the views were once written so, with
# clock arcs 50 to 85 ps short of the routed tree.
extract_block
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef
report_parasitic_annotation

# The top's tree delivers the clock to the pin, so no source latency is counted here.
set_clock_latency -source 0 [all_clocks]

# write_timing_model gives each input's setup and hold, and each path from
# an input to an output, at one input slew: the one that the SDC sets, none
# here. The top delivers 20 to 305 ps to the tile's inputs, and at 258 ps
# on tile 3's core_rst_n the flat timing of the top took 75 ps more from
# that pin to a clipper clock gate than the view's setup arc of 327.6 ps.
# The model also leaves out the SDC's 5% derates, the top's too, which the
# top's timer applies to a view's delay arcs but never to its checks. So
# the model is written at each slew below, and each input's setup and hold
# is measured again at each slew, under the SDC's derates and without them
# (which must give the model's own values).
# scripts/view_slew_tables.py joins them: checks as tables over the input's
# transition from the derated measurements, input-to-output paths as
# tables over transition and load from the models.
set view_slews {0 40 80 160 320}
file mkdir $out_dir/views
set models {}
foreach slew $view_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set model $out_dir/views/${design}_${corner}_$slew.lib
    write_timing_model -library_name ${design}_$corner $model
    lappend models $model
}

# An input's setup is the period less the slack of its worst path to a
# register or gate, with the input at the clock edge and no uncertainty,
# and its hold the negative of its worst hold slack; the same definition as
# the model's, which the join holds the plain measurements to.
proc input_checks {file} {
    set period [get_property [get_clocks core_clk] period]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    set channel [open $file w]
    foreach port [all_inputs -no_clocks] {
        set row [list [get_full_name $port]]
        foreach {delay edge} {max rise max fall min rise min fall} {
            set worst {}
            # Paths on to an output port are the model's delay arcs, not checks
            foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10] {
                if {[get_full_name [get_property $path endpoint]] in $outputs} continue
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} {
                lappend row -
            } elseif {$delay eq "max"} {
                lappend row [expr {$period - $worst}]
            } else {
                lappend row [expr {-$worst}]
            }
        }
        puts $channel [join $row "\t"]
    }
    close $channel
}
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
foreach kind {derated plain} {
    if {$kind eq "plain"} { unset_timing_derate }
    foreach slew $view_slews {
        set_input_transition $slew [all_inputs -no_clocks]
        set file $out_dir/views/${design}_${corner}_checks_${kind}_$slew.tsv
        input_checks $file
        lappend checks($kind) $file
    }
}
# Each input also carries a max_transition of 160 ps, so that the top's
# repair keeps the slew at the tile's pins inside the tables: on the first
# top built on these views, global route left tile 3's broadcast pins at
# 380 ps of slew and 34.5 ps short of setup, since no limit applied there.
set view_max_transition 160
puts [exec python3 scripts/view_slew_tables.py --out $out_dir/${design}_$corner.lib \
    --slews {*}$view_slews --models {*}$models \
    --plain-checks {*}$checks(plain) --derated-checks {*}$checks(derated) \
    --max-transition $view_max_transition]

# The abstract stays the one that the floorplan wrote: its pins are fixed
# there and M1 to M5 are blocked over the whole core. Written again here, it
# would change an input of the top's floorplan and rebuild the top.
