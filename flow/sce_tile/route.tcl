# sce_tile detailed route, fill and the final database
source flow/lib/flow.tcl
source flow/lib/route.tcl

load_built_stage 5_grt
detailed_route_block $route_passes
fill_block
write_final
extract_block
report_stage 6_final
