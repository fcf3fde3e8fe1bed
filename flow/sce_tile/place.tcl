# sce_tile placement: electrical repair and legal rows
source flow/lib/flow.tcl

load_stage 3_gpl
dont_use_cells
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# Setup repair now, so that the paths left are the RTL's; hold waits for the tree
repair_timing -setup -repair_tns 100 -max_utilization 75

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
