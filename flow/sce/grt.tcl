# sce global route, judged before detailed routing
source flow/sce/views.tcl
source flow/lib/route.tcl

load_built_stage 4_cts
dont_use_cells
global_route_block

# Electrical repair on routed lengths
# Placement estimates left a few nets over their slew and capacitance
# limits once routed (a synchronizer output 1.2 fF over), so slew and
# capacitance are repaired again with the global route's parasitics.
repair_electrical_routed $grt_slew_margin $grt_cap_margin

report_stage 5_grt
save_stage 5_grt
