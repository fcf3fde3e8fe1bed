# sce global route, judged before detailed routing
source flow/sce/views.tcl
source flow/lib/route.tcl

load_built_stage 4_cts
dont_use_cells
global_route_block
report_stage 5_grt
save_stage 5_grt
