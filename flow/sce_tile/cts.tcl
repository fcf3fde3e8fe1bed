# sce_tile clock tree from the core_clk pin, then repair at both corners
source flow/lib/flow.tcl
source flow/lib/cts.tcl
source flow/lib/scan.tcl

read_timing_corners
read_db $out_dir/3_scan.odb
read_constraints func
foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
set_parasitic_model
dont_use_cells
estimate_parasitics -placement

# Stronger clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_tree_cell]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
puts "clock gates: $swapped swapped to $clock_gate_tree_cell"

build_clock_tree
restitch_by_clock $out_dir/scan_chains.txt
report_tree 4_tree
repair_after_tree
report_tree 4_cts
report_stage 4_cts
save_stage 4_cts
