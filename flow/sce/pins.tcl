# Port placement, sourced by floorplan.tcl

# Ports in bus order, most significant bit first
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus {}
        foreach port [get_ports $pattern] {
            lappend bus [get_full_name $port]
        }
        if {[llength $bus] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary -decreasing $bus]
    }
    return $names
}

# A column of pins on the west or east edge, from the top down
proc place_column {names x top step} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}

# West edge, beside ingress
# The stream in the middle of the spine, then the fabric clock and resets,
# then the test ports towards the south tile row.
set west_ports [port_names {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}]
lappend west_ports {*}[port_names {fabric_clk fabric_rst_n core_rst_n}]
lappend west_ports {*}[port_names {scan_mode scan_en scan_in* scan_out* scan_mismatch*}]
set pin_step 0.864
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set west_top [expr {$spine_middle + ([llength $west_ports] - 1) * $pin_step / 2}]
place_column $west_ports 0 $west_top $pin_step

# East edge, beside egress
set east_ports [port_names {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}]
set east_top [expr {$spine_middle + ([llength $east_ports] - 1) * $pin_step / 2}]
place_column $east_ports $die_width $east_top $pin_step

# North edge
# core_clk enters in the channel between tiles 1 and 2 and runs down it on M7
# to the spine.
set clock_x [expr {([lindex $tile_channel_starts 1] + [lindex $tile_channel_ends 1]) / 2}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x $die_height] \
    -pin_size {0.032 0.320} -force_to_die_boundary

set placed [llength [concat $west_ports $east_ports core_clk]]
set total [llength [get_ports *]]
if {$placed != $total} {
    error "placed $placed of $total ports"
}
