# sce clock trees from the core_clk and fabric_clk pins, then repair at both corners
source flow/sce/views.tcl
source flow/lib/cts.tcl
source flow/lib/scan.tcl

read_timing_corners
read_db $out_dir/3_scan.odb
read_constraints func
foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
set_parasitic_model
dont_use_cells
estimate_parasitics -placement

# Early branch for the tile gates
# The eight root gates and their enable flops take core_clk from the root
# net, and every other load moves behind one buffer at the centre of the
# spine. The top's own tree, four levels along the spine and a gate below,
# is then about as deep as the early branch and a tile's own tree together,
# so the tiles' registers line up with the top's without a delay chain.
set early_pins {}
for {set tile 0} {$tile < 8} {incr tile} {
    set gate [string cat {g_tile_gate\[} $tile {\].u_gate}]
    lappend early_pins $gate.u_clock_gate.u_icg/CLK [string cat $gate {.enable$_DFF_P_/CLK}]
}
split_early_branch core_clk $early_pins $late_branch_buffers $late_branch_buffer
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

build_clock_tree
restitch_by_clock $out_dir/scan_chains.txt
save_stage 4_tree
report_tree 4_tree
repair_after_tree
report_tree 4_cts
report_stage 4_cts
save_stage 4_cts
