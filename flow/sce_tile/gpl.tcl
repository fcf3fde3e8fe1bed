# sce_tile global placement, timing-driven
source flow/lib/flow.tcl

load_stage 2_floorplan
dont_use_cells

# ABC's buffers go, and repair_design buffers again once cells have places.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_stage 3_gpl
save_stage 3_gpl
