# Scan chains: every muxed-scan flop on a chain, ordered by location
#
# The floorplan stage has already swapped each plain flop for its scan twin
# with SE on scan_en. Here the flops of each chain are ordered in a sweep over
# the placement and joined QN to SI. SDFH has only QN, so each flop inverts:
# a chain of N flops gives its input back after N shift cycles, inverted when
# N is odd. The chain file records the order for the shift simulation.

# Muxed-scan flops of the block
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# The net's driving instance terminal, or its port, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage, which no chain may end on
proc sync_first_stage {inst} {
    return [regexp {(^|\.)meta(\[|\$|$)} [$inst getName]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Column sweep: columns of the given width from west to east (or east to
# west), alternating south-north and north-south within each column
proc column_sweep {insts column direction} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_xy $inst] x y
        set col [expr {int(floor($x / $column))}]
        lappend keyed [list $col $y $inst]
    }
    set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    set result {}
    set last_col ""
    set run {}
    set flip 0
    foreach item $keyed {
        lassign $item col y inst
        if {$col ne $last_col && $last_col ne ""} {
            lappend result {*}[expr {$flip ? [lreverse $run] : $run}]
            set flip [expr {!$flip}]
            set run {}
        }
        set last_col $col
        lappend run $inst
    }
    lappend result {*}[expr {$flip ? [lreverse $run] : $run}]
    return $result
}

# Split instances into n bands of equal count by y, south first
proc y_bands {insts n} {
    set keyed [lsort -real -index 0 [lmap inst $insts { list [lindex [inst_xy $inst] 1] $inst }]]
    set bands {}
    set count [llength $keyed]
    for {set k 0} {$k < $n} {incr k} {
        set from [expr {$k * $count / $n}]
        set to [expr {($k + 1) * $count / $n - 1}]
        lappend bands [lmap item [lrange $keyed $from $to] { lindex $item 1 }]
    }
    return $bands
}

# Order a chain's flops: one sweep east when its ports are at opposite ends,
# or out east along the south half and back west along the north half when
# both ports are on the west edge
proc chain_order {insts shape column} {
    switch $shape {
        east { return [column_sweep $insts $column east] }
        loop {
            lassign [y_bands $insts 2] south north
            return [concat [column_sweep $south $column east] [column_sweep $north $column west]]
        }
        default { error "unknown chain shape $shape" }
    }
}

# Keep a synchronizer's first stage off the end of the chain
proc end_off_sync {order} {
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![sync_first_stage [lindex $order $k]]} break
    }
    if {$k < 0} { error "scan: a chain holds only synchronizer first stages" }
    if {$k != $last} {
        set keep [lindex $order $k]
        set order [lreplace $order $k $k]
        lappend order $keep
    }
    return $order
}

proc new_buffer {name master net_in net_out xy} {
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net_out
    lassign $xy x y
    $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc bterm_xy {bterm} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
}

# Keep a point a few rows inside the core
proc inside_core {xy} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    lassign $xy x y
    set x [expr {min(max($x, [$core xMin] / double($micron) + 2.0), [$core xMax] / double($micron) - 4.0)}]
    set y [expr {min(max($y, [$core yMin] / double($micron) + 1.0), [$core yMax] / double($micron) - 2.0)}]
    return [list $x $y]
}

# The net that a chain's first SI takes: the input port's buffered net
proc scan_in_net {port buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {[llength [$net getITerms]]} {
        error "scan: $port already has loads that are not a port buffer"
    }
    set tag [string map {[ _ ] {}} $port]
    set buffered [odb::dbNet_create $block ${tag}_buffered]
    new_buffer ${tag}_port_buffer $buffer_master $net $buffered [inside_core [bterm_xy $bterm]]
    return $buffered
}

# Drive an output port from a chain's last QN, through a port buffer, and
# remove the tie cell that drove it until now
proc drive_scan_out {port net buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set port_net [$bterm getNet]
    set driver [net_driver $port_net]
    set tie ""
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
            # A port buffer stands already: feed it from the chain
            set a [$cell findITerm A]
            set old [$a getNet]
            $a disconnect
            $a connect $net
            set tie [net_driver $old]
            set port_net ""
        } elseif {[string match TIE* $master]} {
            set tie $driver
        } else {
            error "scan: $port is driven by $master, not a tie cell or buffer"
        }
    }
    if {$port_net ne ""} {
        # The port moves to a new net, which a port buffer drives
        $bterm disconnect
        set tag [string map {[ _ ] {}} $port]
        set out_net [odb::dbNet_create $block ${tag}_port]
        $bterm connect $out_net
        new_buffer ${tag}_port_buffer $buffer_master $net $out_net [inside_core [bterm_xy $bterm]]
    }
    # Remove the tie cell and its net once nothing else reads them
    if {$tie ne "" && $tie ne "NULL" && [string match *dbITerm* $tie]} {
        set tie_net [$tie getNet]
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {$iterm ne $tie} { incr loads }
        }
        incr loads [llength [$tie_net getBTerms]]
        if {$loads == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}

# The net that shift enables, behind the port's input buffer if it has one
proc scan_enable_net {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# A chain leaves through an AND with scan_en, so that scan_out stays low
# outside shift, as the RTL drives it. Functional mode then has no path
# from the last flop to the port.
proc gate_scan_out {port net} {
    set block [ord::get_db_block]
    set tag [string map {[ _ ] {}} $port]
    set gated [odb::dbNet_create $block ${tag}_gated]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] ${tag}_gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [scan_enable_net]
    [$gate findITerm Y] connect $gated
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [inside_core [bterm_xy [$block findBTerm $port]]] x y
    $gate setLocation [expr {int($x * $micron)}] [expr {int(($y + 0.54) * $micron)}]
    $gate setPlacementStatus PLACED
    return $gated
}

# The chain's input pin at the output port: the gate's A
proc scan_out_input {port} {
    set block [ord::get_db_block]
    set driver [net_driver [[$block findBTerm $port] getNet]]
    set input [[$driver getInst] findITerm A]
    set feeder [net_driver [$input getNet]]
    if {$feeder ne "NULL" && [string match *dbITerm* $feeder] \
            && [string match AND2* [[[$feeder getInst] getMaster] getName]]} {
        set input [[$feeder getInst] findITerm A]
    }
    return $input
}

# Join the flops QN to SI, from the input net to the output port
proc stitch_chain {in_net out_port order buffer_master} {
    set block [ord::get_db_block]
    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [string map {[ _ ] _ . _ $ _} [$inst getName]]_scan]
            $qn connect $previous
        }
    }
    drive_scan_out $out_port [gate_scan_out $out_port $previous] $buffer_master
}

# chains: a list of {index in_port out_port shape flops}
proc stitch_chains {chains file} {
    global port_driver_cell
    set channel [open $file w]
    puts $channel "# Scan chains of [[ord::get_db_block] getName], written by flow/lib/scan.tcl"
    puts $channel "# chain INDEX IN_PORT OUT_PORT LENGTH INVERTED, then the flops from SI to QN"
    foreach chain $chains {
        lassign $chain index in_port out_port shape flops
        set order [end_off_sync [chain_order $flops $shape 3.0]]
        set in_net [scan_in_net $in_port $port_driver_cell]
        stitch_chain $in_net $out_port $order $port_driver_cell
        set length [llength $order]
        puts $channel "chain $index $in_port $out_port $length [expr {$length % 2}]"
        foreach inst $order { puts $channel [$inst getName] }
        puts "scan chain $index: $length flops, $in_port to $out_port"
    }
    close $channel
}

# Chains as the file gives them: {index in_port out_port {flop names}}
proc read_chains {file} {
    set channel [open $file]
    set chains {}
    set current {}
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain (\S+) (\S+) (\S+) (\d+) ([01])$} $line -> index in_port out_port length]} {
            if {[llength $current]} { lappend chains $current }
            set current [list $index $in_port $out_port {}]
        } else {
            lset current 3 [concat [lindex $current 3] [list $line]]
        }
    }
    if {[llength $current]} { lappend chains $current }
    close $channel
    return $chains
}

# After the tree, each chain is ordered again so that the flops of one leaf
# clock net follow each other. Hold then needs repair only where a chain
# passes from one leaf net to the next, not at every flop.
proc restitch_by_clock {file} {
    global port_driver_cell
    set block [ord::get_db_block]
    set chains [read_chains $file]
    set channel [open $file w]
    puts $channel "# Scan chains of [$block getName], written by flow/lib/scan.tcl after the clock tree"
    puts $channel "# chain INDEX IN_PORT OUT_PORT LENGTH INVERTED, then the flops from SI to QN"
    foreach chain $chains {
        lassign $chain index in_port out_port names
        set insts {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan: chain $index flop $name is gone" }
            lappend insts $inst
        }
        set in_net [scan_in_net $in_port $port_driver_cell]

        # The out port's gate, fed by the chain's last QN
        set out_input [scan_out_input $out_port]

        # Leaf clock nets, swept by their centroids
        set groups [dict create]
        foreach inst $insts {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        lassign [bterm_xy [$block findBTerm $in_port]] in_x
        lassign [bterm_xy [$block findBTerm $out_port]] out_x
        set shape [expr {abs($in_x - $out_x) < 20.0 ? "loop" : "east"}]
        set keyed {}
        dict for {net members} $groups {
            set sx 0.0
            set sy 0.0
            foreach inst $members {
                lassign [inst_xy $inst] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set count [llength $members]
            lappend keyed [list [expr {$sx / $count}] [expr {$sy / $count}] $members]
        }
        set order [group_order $keyed $shape]

        foreach inst $insts { [$inst findITerm SI] disconnect }
        set previous $in_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $out_input disconnect
        $out_input connect $previous

        set length [llength $order]
        puts $channel "chain $index $in_port $out_port $length [expr {$length % 2}]"
        foreach inst $order { puts $channel [$inst getName] }
        puts "scan chain $index: $length flops on [dict size $groups] leaf clock nets"
    }
    close $channel
}

# Groups {x y members} in a sweep of their centroids, members swept inside
# each group; a synchronizer's first stage is kept off the end
proc group_order {keyed shape} {
    set column 12.0
    if {$shape eq "loop"} {
        set sorted [lsort -real -index 1 $keyed]
        set half [expr {[llength $sorted] / 2}]
        set parts [list [lrange $sorted 0 [expr {$half - 1}]] east [lrange $sorted $half end] west]
    } else {
        set parts [list $keyed east]
    }
    set order {}
    foreach {part direction} $parts {
        set items {}
        foreach group $part {
            lassign $group x y members
            lappend items [list [expr {int(floor($x / $column))}] $y $members]
        }
        set items [lsort -real -index 1 $items]
        set items [lsort -integer [expr {$direction eq "east" ? "-increasing" : "-decreasing"}] -index 0 $items]
        set flip 0
        set last ""
        set run {}
        foreach item $items {
            lassign $item col y members
            if {$col ne $last && $last ne ""} {
                foreach members_run [expr {$flip ? [lreverse $run] : $run}] {
                    lappend order {*}[column_sweep $members_run 3.0 $direction]
                }
                set flip [expr {!$flip}]
                set run {}
            }
            set last $col
            lappend run $members
        }
        foreach members_run [expr {$flip ? [lreverse $run] : $run}] {
            lappend order {*}[column_sweep $members_run 3.0 $direction]
        }
    }
    return [end_off_sync $order]
}

# Yosys ties the test enable of the clock gates that it infers low. Every
# gate takes scan_mode instead, so that shift clocks every flop; tie cells
# left without a load go.
proc connect_gate_test_enable {} {
    set block [ord::get_db_block]
    set test_mode [[$block findBTerm scan_mode] getNet]
    set connected 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net eq $test_mode} continue
        if {$net ne "NULL"} {
            $enable disconnect
            lappend old_nets $net
        }
        $enable connect $test_mode
        incr connected
    }
    set removed 0
    # Nets go in id order. A handle's text is the object's address, and
    # sorting on it made the order in which tie cells are destroyed, and so
    # the database slots that later cells reuse, depend on the process's
    # heap layout: the same netlist gave four instance orders under four
    # process environments, and global placement follows that order.
    set by_id [dict create]
    foreach net $old_nets { dict set by_id [$net getId] $net }
    foreach id [lsort -integer [dict keys $by_id]] {
        set net [dict get $by_id $id]
        set loads 0
        set ties {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie; incr removed }
            odb::dbNet_destroy $net
        }
    }
    puts "clock gates on scan_mode: $connected, tie cells removed: $removed"
    return $connected
}
