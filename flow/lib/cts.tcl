# Clock tree, then setup and hold repair against the built tree
#
# The platform estimates clock wires at 51 ohm/um, and M5 has 19: the tree is
# estimated on M5, where it is routed. LVT buffers keep the insertion down;
# the clock pins' slew limit (60 ps at the typical corner) sets the cluster
# size.

proc build_clock_tree {} {
    global clock_buffers clock_root_buffer cluster_size cluster_diameter cts_options
    set_wire_rc -clock -layer M5
    repair_clock_inverters
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter \
        -repair_clock_nets {*}$cts_options
    set_propagated_clock [all_clocks]
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    estimate_parasitics -placement
}

# After the tree the SDC is read again, so that the port budgets count from
# the tree's mean arrival; then setup and hold are repaired at both corners.
proc repair_after_tree {} {
    global sdc free_test_ports hold_margin_ps
    set ::clock_tree_built 1
    read_constraints func
    if {[info exists free_test_ports]} {
        foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -max_utilization 80
    repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 80
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    check_placement -verbose
    estimate_parasitics -placement
}

# Insertion and skew at each corner, for the run record
proc report_tree {stage} {
    report_to $stage.clock.rpt {
        foreach corner {slow fast} {
            puts "corner $corner"
            report_clock_latency -scenes $corner -digits 1
            report_clock_skew -scenes $corner -digits 1
        }
    }
}

# An early branch: the named clock pins stay on the root net, and every
# other load of the root net moves behind a chain of buffers
proc split_early_branch {root_port early_pins stages buffer} {
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set root [[$block findBTerm $root_port] getNet]
    set early {}
    foreach name $early_pins {
        lassign [split $name /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "cts: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne $root} { error "cts: $name is not on $root_port" }
        lappend early $iterm
    }
    set late {}
    foreach iterm [$root getITerms] {
        if {$iterm ni $early} { lappend late $iterm }
    }

    # Delay chain at the centre of the late loads, where their tree's root goes
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $late {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    set x [expr {$sum_x / [llength $late]}]
    set y [expr {$sum_y / [llength $late]}]
    set net $root
    for {set k 0} {$k < $stages} {incr k} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${root_port}_delay_$k]
        set next [odb::dbNet_create $block ${root_port}_delayed_$k]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $next
        $inst setLocation [expr {int(($x + 1.0 * $k) * $micron)}] [expr {int($y * $micron)}]
        $inst setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $late {
        $iterm disconnect
        $iterm connect $net
    }
    puts "early branch: [llength $early] pins on $root_port, [llength $late] behind $stages delay buffers"
    return [$net getName]
}
