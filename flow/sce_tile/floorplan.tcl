# sce_tile floorplan: scan flops, outline, pins, taps and the power grid
source flow/lib/flow.tcl
source flow/lib/scan.tcl

read_physical
read_timing slow
read_verilog $out_dir/synth.v
link_design $design
read_constraints func

# Scan flops
# Every plain flop becomes its muxed-scan twin now, so that placement and
# timing see the final cells, and SE goes to scan_en. Until the chains are
# stitched after placement, SI takes the flop's own QN. That keeps every SI
# timed and loads QN about as a chain will, without pulling flops together.
set block_db [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block_db findNet scan_en]
set swapped 0
foreach inst [$block_db getInsts] {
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
    set flop [odb::dbInst_create $block_db $twin $name]
    if {$module ne "NULL"} { $module addInst $flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} { [$flop findITerm SI] connect [dict get $nets QN] }
    incr swapped
}
puts "scan flops: $swapped"
connect_gate_test_enable

# Outline
# The core is sized from the cell area with the scan flops, at the planned
# utilization and a long south edge. Widths snap to 0.432 um, which is on
# both the placement site and the M5 track pitch.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area * $aspect_ratio) / $row_height)}]
set core_width [expr {0.432 * ceil($core_area / $core_height / 0.432)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {$cell_area / $core_width / $core_height}]]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# Routing layers
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Tie cells, one for each load area
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Taps at 25 um keep every cell well within 30 um of one
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/sce_tile/pdn.tcl
source flow/sce_tile/pins.tcl

report_to floorplan.rpt {
    report_design_area
    check_setup -verbose
}
save_stage 2_floorplan

# Abstract for the top's floorplan
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
