# sce_tile pins, all on M5 along the south edge that faces the spine

set pin_pitch 0.384
set pin_length 0.24
set die_box [$block_db getDieArea]
set die_mid [expr {double([$die_box xMax]) / $micron / 2}]

proc bus_pins {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} { error "no port matches $pattern" }
    lsort -dictionary $names
}

# Supply straps on the pin layer, which no pin may sit under
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block_db findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
            lappend straps [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
        }
    }
}

proc under_strap {x} {
    global straps
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - 0.1 && $x < $high + 0.1} { return 1 }
    }
    return 0
}

# Every eighth M5 track from x (um), bits in ascending order, stepping past straps
proc place_group {names x} {
    global pin_pitch pin_length pin_layer
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    foreach name $names {
        while {[under_strap $track]} { set track [expr {$track + 0.048}] }
        place_pin -pin_name $name -layer $pin_layer -location [list $track [expr {$pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length]
        set track [expr {$track + $pin_pitch}]
    }
    return $track
}

proc group_width {names} {
    global pin_pitch
    expr {[llength $names] * $pin_pitch}
}

# Broadcast in the middle, clock at its centre
set broadcast [concat bcast_valid bcast_cfg [bus_pins bcast_count*] [bus_pins bcast_data*]]
set half [expr {[llength $broadcast] / 2}]
set centre_group [concat [lrange $broadcast 0 [expr {$half - 1}]] core_clk [lrange $broadcast $half end]]
place_group $centre_group [expr {$die_mid - [group_width $centre_group] / 2}]

# Dispatch and reset to the west, centred on the west quarter
set dispatch [concat disp_valid [bus_pins disp_data*] core_rst_n]
place_group $dispatch [expr {$die_mid / 2 - [group_width $dispatch] / 2}]

# Results to the east, centred on the east quarter
set result [concat tile_free res_valid [bus_pins res_data*]]
place_group $result [expr {1.5 * $die_mid - [group_width $result] / 2}]

# Scan at the two ends, inputs west and outputs east
place_group [concat scan_en scan_mode [bus_pins scan_in*]] 2.0
set scan_outputs [bus_pins scan_out*]
place_group $scan_outputs [expr {2 * $die_mid - 2.0 - [group_width $scan_outputs]}]
