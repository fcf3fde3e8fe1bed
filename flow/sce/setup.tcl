# sce: top level of the shape-correction engine, eight sce_tile partitions and six SRAMs

set design sce

# RTL as the sign-off design description lists it. The tiles stay black
# boxes here and come in as their own abstract and Liberty views.
set channel [open designs/sce.json]
regexp {"files":\s*\[([^\]]*)\]} [read $channel] -> listing
close $channel
set rtl_files [regexp -all -inline {[^\s",]+} $listing]
set parameters {}
set black_boxes {sce_tile}
set macros {fakeram_256x64 fakeram_256x128}
set shot_master fakeram_256x64
set background_master fakeram_256x128
set keep_modules {}

# Synthesis
set synth_period_ps 1000
set synth_vts {R L}
set flow_vts {R L}
set clock_gate_min_flops 3

# Views of the tile
set tile_master sce_tile
set tile_lef build/flow/sce_tile/sce_tile.lef
set tile_lib build/flow/sce_tile/sce_tile_slow.lib

# Floorplan targets that the floorplan check reads. Signals stop at M7 and
# M8 and M9 carry only the supply mesh, whose straps are the top's supply
# pins. Background bank A is MY and bank B R0, facing each other, which a
# rule by master and quadrant cannot tell apart.
set max_layer M7
set pin_layer M4
set supply_pin_layer M9
set macro_halo 1.0
set pin_sides {
    s_axis_* west  scan_* west  core_rst_n west  fabric_rst_n west  fabric_clk west
    m_axis_* east  core_clk north
}
set macro_orientations {
    sce_tile north* R0  sce_tile south* MX
    fakeram_256x64 *west MY  fakeram_256x64 *east R0
    fakeram_256x128 *west MY
}
set scan_chains {4 5 6 7}

# Modes, the first is the one the flow times
set sdc(func) constraints/sce.func.sdc
set sdc(shift) constraints/sce.shift.sdc

# Placement
set place_density 0.55
set hold_margin_ps 20

# The tile's Liberty view joins the placement key once it exists, so its
# arrival reruns placement.
set place_inputs [list $sdc(func) $tile_lef]
if {[file exists $tile_lib]} {
    lappend place_inputs $tile_lib
}

set stages [dict create \
    synth     [dict create tool yosys script flow/synth/synth.tcl \
                   inputs [concat $rtl_files flow/synth/abc.script designs/sce.json] \
                   settings {design rtl_files parameters black_boxes macros keep_modules
                             synth_period_ps synth_vts clock_gate_min_flops} \
                   outputs synth.v] \
    floorplan [dict create tool openroad script flow/sce/floorplan.tcl after synth \
                   inputs [list flow/sce/views.tcl flow/sce/macros.tcl \
                               flow/sce/pins.tcl flow/sce/pdn.tcl $tile_lef] \
                   outputs 2_floorplan.odb] \
    place     [dict create tool openroad script flow/sce/place.tcl after floorplan \
                   inputs [concat flow/sce/views.tcl $place_inputs] \
                   outputs 3_place.odb] \
]
