# Route probe: the detailed router's first pass on a saved global route,
# with one change to what it routes around, to time the pass against the
# unchanged database. A probe is not a design: its database is thrown away.
#
#   PROBE_DB=build/flow/sce_tile/5_grt.odb PROBE=none \
#       openroad -no_init -no_splash -exit -threads 3 scripts/route_probes/probe.tcl
#
# PROBE is one of
#   none      the saved global route as it is
#   nov1      the supply grid's M1 to M2 via arrays removed
#   nostraps  the M5 straps and their via stacks from M2 removed
#   m7        signals and clock allowed up to M7, global route run again
# The router's "Completing N%" lines give the time to compare; the probe's
# report (PROBE_DRC, default probe_drc.rpt) lists the first pass's faults.

read_db $::env(PROBE_DB)
set mode $::env(PROBE)
if {$mode ni {none nov1 nostraps m7}} { error "unknown PROBE $mode" }
set drc_report [expr {[info exists ::env(PROBE_DRC)] ? $::env(PROBE_DRC) : "probe_drc.rpt"}]

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set bottom [[$via getBottomLayer] getName]
                set drop [expr {($mode eq "nov1" && $bottom eq "M1")
                                || ($mode eq "nostraps" && $bottom in {M2 M3 M4})}]
            } else {
                set drop [expr {$mode eq "nostraps" && [[$box getTechLayer] getName] eq "M5"}]
            }
            if {$drop} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "probe $mode: removed $removed supply shapes"

if {$mode eq "m7"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} {M2 0.5 M3 0.45 M4 0.3 M5 0.2 M6 0.2 M7 0.2} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose
} else {
    set_routing_layers -signal M2-M5 -clock M4-M5
}
detailed_route -droute_end_iter 0 -output_drc $drc_report -verbose 1
