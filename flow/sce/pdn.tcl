# Power grid, sourced by floorplan.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Cell rails on M1 and M2, M5 straps in the spine and the channels, and the
# M8 and M9 mesh over the whole die, which the top owns alone because signals
# stop at M7. The M5 to M8 stacks are limited to two cut rows so that they
# block few M6 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants 45 nm between V6 cuts, and pdngen packs them 34 nm apart,
# so the M6 to M7 cuts in every stack are spread to 80 nm. M8 to M9 cuts
# likewise go at 114 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Supply pins are M4 rails across the macro. M5 straps cross them and rise
# to the M8 mesh.
define_pdn_grid -macro -name sram -cells $macros -halo {1.0 1.0 1.0 1.0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2

# Tiles
# The tile's own M5 straps are its supply pins. The M8 mesh drops onto them
# through stacks, which are all the tile sees of the top's grid on M6 and M7.
define_pdn_grid -macro -name tile -cells $tile_master -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2

pdngen
