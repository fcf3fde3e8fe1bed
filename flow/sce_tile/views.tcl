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
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# The abstract stays the one that the floorplan wrote: its pins are fixed
# there and M1 to M5 are blocked over the whole core. Written again here, it
# would change an input of the top's floorplan and rebuild the top.
