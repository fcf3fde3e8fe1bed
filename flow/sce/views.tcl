# The top's additions to the flow library: tile views, supply layers, grid snap

source flow/lib/flow.tcl
# The top's constraints can tell the flow's sessions from sign-off's
set ::flow_session 1

proc read_tile_physical {} {
    read_lef $::tile_lef
}

# The tile's Liberty comes from its own routed run. Until then the tiles
# are black boxes and paths into and out of them are not timed.
proc read_tile_timing {} {
    global tile_lib
    set ::tile_timing [file exists $tile_lib]
    if {$::tile_timing} {
        read_liberty $tile_lib
    } else {
        puts "note: $tile_lib is missing, the tiles are untimed black boxes"
    }
}

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
proc set_supply_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc snap {value {grid 0.432}} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Every plain flop becomes its muxed-scan twin with SE on scan_en, so that
# placement and timing see the final cells. SI stays open until the chains
# are stitched. The reset synchronizers use DFFASRHQN, which has no twin.
proc swap_scan_flops {} {
    global scan_twin
    set block [ord::get_db_block]
    set database [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} continue
        set twin [$database findMaster [dict get $scan_twin $plain]_ASAP7_75t_$vt]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        if {$module ne "NULL"} {
            $module addInst $flop
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# Both corners of the tile's Liberty, for repair after the tree
proc block_liberty {corner} {
    set file build/flow/sce_tile/sce_tile_$corner.lib
    if {![file exists $file]} { error "$file is missing" }
    return [list $file]
}
