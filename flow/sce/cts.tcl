# sce clock trees: the top's own trees, the core_clk trunk to the tile gates, then repair at both corners
source flow/sce/views.tcl
source flow/sce/clock.tcl
source flow/lib/cts.tcl
source flow/lib/scan.tcl

read_timing_corners
read_db $out_dir/3_scan.odb
read_constraints func
foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
set_parasitic_model
dont_use_cells
estimate_parasitics -placement

# Tile gates off the tree
# The tree builder reads each tile's own insertion from its view and pads
# the top's registers up to it (1,342 delay buffers on a first try). The
# eight gates leave core_clk while the top's own trees are built, and hang
# on the trunk below afterwards.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set root_net [[$block findBTerm core_clk] getNet]
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [[tile_gate $tile] findITerm CLK]
    if {[$pin getNet] ne $root_net} { error "cts: tile gate $tile is not on core_clk" }
    $pin disconnect
}

# Memory clock gates
# Each SRAM's clock leaves its wrapper through a gate that drives the
# memory's 25 fF clock pin alone. The tree builder pads every other branch
# up to the latest sink, and with the kit's ICGx1 that was the SRAM clock
# (616 ps against the flops' 500), so these gates get the LVT gate of the
# tiles.
foreach inst [$block getInsts] {
    if {[string match {u_*_buf.u_*.u_clock_gate.u_icg} [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $tile_gate_cell]
    }
}

build_clock_tree

# Leaf buffers among their registers
# The tree builder leaves a leaf buffer at its point of the H-tree, which
# on a sparse gated branch was up to 90 um from the registers it drives:
# the job feeder's sequence registers saw 138 ps of clock slew at the
# typical corner at global route. A leaf buffer more than 20 um from the
# centre of its registers moves there with its dummy loads, and the
# legalizer finds them sites.
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set dummies {}
    set leaf 1
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] isSequential]} {
            lappend registers $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "" || [llength $registers] == 0} continue
    if {![string match clkbuf* [$driver getName]]} continue

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set box [$driver getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)
                      + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {$offset < 20 * $dbu} continue

    foreach inst [concat $driver $dummies] {
        set box [$inst getBBox]
        $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] \
            [expr {round($centre_y - [$box getDY] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
    incr leaf_moves
}
puts "cts: $leaf_moves leaf buffers moved to their registers"

# Local buffers for far registers
# A register or gate still more than 40 um from the buffer that clocks it
# (on a net that also feeds buffers, or a leaf whose registers sit in two
# groups) gets a buffer beside it, shared with its neighbours within 20 um.
# Such pins saw 65 to 80 ps of clock slew at the typical corner.
set local_buffer BUFx4_ASAP7_75t_L
set far_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_trunk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $dbu} { lappend far [list $pin $x $y] }
    }
    if {[llength $far] > 0} { lappend far_nets [list $net $far] }
}

set local_buffers 0
foreach entry $far_nets {
    lassign $entry net far
    while {[llength $far] > 0} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach item $far {
            lassign $item pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 20 * $dbu} { lappend group $item } else { lappend rest $item }
        }
        set far $rest

        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set name clock_local_$local_buffers
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $local_buffer] $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        foreach item $group {
            set pin [lindex $item 0]
            $pin disconnect
            $pin connect $output
        }
        $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $inst setPlacementStatus PLACED
        incr local_buffers
    }
}
puts "cts: $local_buffers local buffers for far registers"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Trunk
# An H-tree along the middle of the spine: a root buffer at the pin, a
# branch buffer for each half at the middle of its two columns, and a
# buffer for each column of two tiles, which feeds the gates of its north
# and south tile. Every gate sees the same buffers and the same lengths of
# wire.
proc trunk_buffer {name cell input x y} {
    global dbu
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

set column_x {}
set spine_y 0.0
for {set column 0} {$column < 4} {incr column} {
    set north [[tile_clock_pin $column] getBBox]
    set south [[tile_clock_pin [expr {$column + 4}]] getBBox]
    lappend column_x [expr {([$north xMin] + [$north xMax]) / 2.0 / $dbu}]
    set spine_y [expr {$spine_y + ([$north yMin] + [$south yMax]) / 8.0 / $dbu}]
}
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

# The pin's own driver would see the whole 66 um run down the channel
# (about 100 ps at the port), so buffers at the pin take it. The top's own
# tree hangs on a buffer of its own: sharing one with the trunk, it loaded
# the trunk's first net so that the next buffers saw slews of 215 to 230 ps
# at the tree builder's estimate, and the trunk took 327 ps to the tile pins
# in five stages.
set pin_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2 * $row_height}]
set root_net [[$block findBTerm core_clk] getNet]
set root_loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
buffer_clock_loads clock_port_buffer $trunk_buffer [get_nets [$root_net getName]] \
    $root_loads $port_x $port_y

# A second buffer at the pin takes the trunk down the channel to the
# spine's centre, where each half has a root buffer of its own. The kit's
# largest buffer drives each half's 155 um run to its branch buffer. One
# net from the pin to both branch buffers (66 um and twice 155 um) had
# 76 fF of wire at global route and slews of 450 to 480 ps.
set root_x [expr {($west_x + $east_x) / 2}]
set trunk_port [trunk_buffer clock_trunk_port $trunk_buffer $root_net \
    $port_x [expr {$port_y - $row_height}]]
set west_root [trunk_buffer clock_trunk_west_root $trunk_root_buffer $trunk_port $root_x $spine_y]
set east_root [trunk_buffer clock_trunk_east_root $trunk_root_buffer $trunk_port $root_x $spine_y]
set branches [list [trunk_buffer clock_trunk_west $trunk_buffer $west_root $west_x $spine_y] \
                   [trunk_buffer clock_trunk_east $trunk_buffer $east_root $east_x $spine_y]]
for {set column 0} {$column < 4} {incr column} {
    set branch [lindex $branches [expr {$column / 2}]]
    set net [trunk_buffer clock_trunk_column_$column $trunk_buffer $branch [lindex $column_x $column] $spine_y]
    foreach tile [list $column [expr {$column + 4}]] {
        [[tile_gate $tile] findITerm CLK] connect $net
    }
}
estimate_parasitics -placement

# Top against tiles
# The top's own core_clk flops see the clock with the tile's earliest
# flops, at the tile's pin plus the least of its own insertion. Aimed at
# the middle of the tile's flops instead, the paths into the tiles (the
# broadcast bus and core_rst_n, whose 354 ps of setup inside the tile is
# its reset fanout) missed setup by up to 34 ps at global route, while the
# paths out of the tiles kept 185 ps. Delay buffers go ahead of the top's
# own tree until the two meet within half a buffer (a BUFx4 here is about
# 30 ps), or ahead of the trunk if the top's tree is the later one.
lassign [tile_insertion_ps $tile_lib] inside_min inside_max
set inside $inside_min
set tile_pins [lmap tile {0 1 2 3 4 5 6 7} { get_pins u_tile_$tile/core_clk }]
set top_pins [top_clock_pins]

proc arrival_gap {} {
    global tile_pins top_pins inside
    return [expr {[mean_arrival_ps $tile_pins] + $inside - [mean_arrival_ps $top_pins]}]
}

set gap [arrival_gap]
set first_gap $gap
set step 30.0
set stages 0
set trunk_heads {clock_trunk_port/A}
while {abs($gap) > $step / 2 && $stages < 24} {
    set side [expr {$gap > 0 ? "top" : "trunk"}]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {($side eq "trunk") == ([get_full_name $pin] in $trunk_heads)} { lappend loads $pin }
    }
    if {[llength $loads] == 0} { error "cts: nothing to delay on the $side side" }
    set first [get_cells -of_objects [lindex $loads 0]]
    set first [$block findInst [get_full_name $first]]
    set x [expr {[[$first getBBox] xMin] / double($dbu)}]
    set y [expr {[[$first getBBox] yMin] / double($dbu)}]
    set name clock_delay_${side}_$stages
    buffer_clock_loads $name $delay_buffer [get_nets [$root_net getName]] $loads $x $y
    if {$side eq "trunk"} { set trunk_heads [list $name/A] }
    estimate_parasitics -placement
    set next [arrival_gap]
    set step [expr {max(abs($gap - $next), 1.0)}]
    set gap $next
    incr stages
}

report_to 4_trunk.rpt {
    puts [format "tile insertion from the view: %.1f to %.1f ps, aim %.1f ps" $inside_min $inside_max $inside]
    foreach pin $tile_pins {
        puts [format "%-24s arrival %6.1f ps slew %5.1f ps" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    puts [format "top core_clk flops: %d, mean arrival %.1f ps" [llength $top_pins] [mean_arrival_ps $top_pins]]
    puts [format "gap before %.1f ps, after %.1f ps, %d delay buffers of %.1f ps" $first_gap $gap $stages $step]
}

# Trunk wires at double spacing
# Routed at the default rule, the west half's runs on M6 picked up 26.5 fF
# of wire against the east's 15.1 fF over the same 155 um, mostly coupling,
# and reached its tiles 30 ps after the east's. The width stays at the
# minimum, because ASAP7 forbids M6 and M7 wires at an even multiple of it.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net [$block getNets] {
    if {[string match clock_trunk*_out [$net getName]] || [string match clock_delay_trunk* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

restitch_by_clock $out_dir/scan_chains.txt
save_stage 4_tree
report_tree 4_tree
repair_after_tree
report_tree 4_cts
report_stage 4_cts
save_stage 4_cts
