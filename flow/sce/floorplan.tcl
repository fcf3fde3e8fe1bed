# sce floorplan: outline, tiles, SRAMs, pins, taps and power grid

source flow/sce/views.tcl
source flow/lib/scan.tcl

read_physical
read_tile_physical
read_timing slow
read_tile_timing
read_verilog $out_dir/synth.v
link_design $design

puts "scan flops: [swap_scan_flops]"
connect_gate_test_enable

# Outline
# Four tiles and three channels across, two tile rows around a spine that
# the 84 um background SRAMs set. Half-width channels at the west and east
# ends let M2 to M5 wiring pass the outer tiles. Coordinates snap to
# 0.432 um, the common multiple of the site width (0.054) and the M5 pitch
# (0.048), so that tile pins stay on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [master_size $tile_master] tile_width tile_height
set background_height [lindex [master_size $background_master] 1]

set channel 10.0
set edge_margin 5.0
set spine_margin 5.5
set core_margin 0.54

set tile_pitch [snap [expr {$tile_width + $channel}]]
set tile_row_height [snap_up $tile_height $row_height]
set spine_height [snap_up [expr {$background_height + 2 * $spine_margin}] $row_height]
set core_width [snap [expr {2 * $edge_margin + 3 * $tile_pitch + $tile_width}]]
set core_height [expr {2 * $tile_row_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set spine_bottom [expr {$core_margin + $tile_row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

# The core sits two rows inside the die, so that the outer cell rails and
# their vias lie wholly inside it.
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $tracks_script

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $tile_width $tile_height $spine_height [expr {$tile_pitch - $tile_width}]]

source flow/sce/macros.tcl
source flow/sce/pins.tcl

# Keep logic in the spine
# The channels beside the tiles carry the clock trunk and top wiring over
# M6 and M7. Soft blockages keep the placer's logic out of them while still
# letting repair and clock buffers in.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set last_tile_end [expr {$first_tile_x + 3 * $tile_pitch + $tile_width}]
set gap_starts [list 0 {*}$tile_channel_starts $last_tile_end]
set gap_ends [list $first_tile_x {*}$tile_channel_ends $die_width]
foreach x0 $gap_starts x1 $gap_ends {
    soft_blockage $x0 0 $x1 $spine_bottom
    soft_blockage $x0 $spine_top $x1 $die_height
}

# Taps
# A 1 um row halo around every macro keeps cells off the SRAM pin edges and
# the tile outlines. Taps at 25 um stay inside the 30 um rule.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0

source flow/sce/pdn.tcl

# Every strap, stack and pin of both nets must reach the grid. The check
# stops the stage with PSM-0069 when one does not.
set_supply_layer_rc
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_floorplan
