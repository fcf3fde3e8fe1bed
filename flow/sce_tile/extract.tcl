# sce_tile parasitics of the routed tile, for the ECO's repair
source flow/lib/flow.tcl
source flow/lib/route.tcl

load_stage final
extract_block
write_spef $out_dir/final.spef
