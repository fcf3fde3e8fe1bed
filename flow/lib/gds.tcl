#!/usr/bin/env tclsh
# GDS of a block: its signed DEF merged with the cells' (and blocks') GDS in
# KLayout. The technology file is generated beside the DEF, because KLayout
# finds a .lyt's LEF files relative to the DEF's folder.

source flow/lib/asap7.tcl
# Hardened blocks inside this one; a level with blocks names them in its setup
proc gds_block_lefs {} { return {} }
proc gds_block_files {} { return {} }
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out_dir $::env(FLOW_OUT)
# The signed layout: final from routing, unless the level's setup names an ECO's
if {![info exists layout_name]} { set layout_name final }

set lefs [concat [list $tech_lef] [cell_lefs {R L SL}] [lmap m $macros { macro_lef $m }] [gds_block_lefs]]
set gds_files [lmap vt {R L SL} { string cat $kit_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
lappend gds_files {*}[gds_block_files]

exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $kit_dir/KLayout/asap7.lyt --output $out_dir/$layout_name.lyt \
    --lef-files {*}$lefs --reference-dir $out_dir >@stdout 2>@stderr

# The fakeram views have no layout; their LEF stands in the merged GDS
set env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/$layout_name.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/$layout_name.gds \
    -rd tech_file=$out_dir/$layout_name.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@stdout 2>@stderr
