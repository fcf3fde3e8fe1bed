# sce_tile global route, judged before detailed routing
source flow/lib/flow.tcl
source flow/lib/route.tcl

load_built_stage 4_cts
dont_use_cells
global_route_block
repair_electrical_routed $grt_slew_margin $grt_cap_margin
report_stage 5_grt
save_stage 5_grt
