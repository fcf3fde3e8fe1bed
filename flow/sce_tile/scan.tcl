# sce_tile scan chains: four chains of equal length, stitched by location
source flow/lib/flow.tcl
source flow/lib/scan.tcl

load_stage 3_place
dont_use_cells

# The scan inputs enter at the west end of the south edge and the outputs
# leave at the east end, so each chain sweeps east through a band of rows.
set bands [y_bands [scan_flops] [llength $scan_chains]]
set chains {}
foreach index $scan_chains flops $bands {
    lappend chains [list $index scan_in\[$index\] scan_out\[$index\] east $flops]
}
stitch_chains $chains $out_dir/scan_chains.txt

# The port buffers go in beside their pins
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

report_stage 3_scan
save_stage 3_scan
