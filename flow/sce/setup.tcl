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

# Test controls left free in the flow, so that repair times the shift paths
set free_test_ports {scan_en scan_mode}

# Clock trees: as the tile's, with LVT buffers and clusters for the 60 ps
# clock-pin slew at the typical corner
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size 16
set cluster_diameter 30

# The tiles' views carry their own insertion as clock-tree path arcs. Left
# to itself the tree builder pads every top path up to them with delay
# buffers (1,342 on the first try), so it ignores them, and the tile gates
# take an early branch instead. A chain of nine delay buffers on the late
# branch put the top's registers 490 ps after the tiles' in the first tree,
# so the late branch has one buffer.
set cts_options {-no_insertion_delay}
set late_branch_buffers 1
set late_branch_buffer BUFx12_ASAP7_75t_L

# Routing: signals on M2 to M7, the clock on M4 to M7 as in the tile
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}
set min_clock_layer M4

# The tile's views for both corners, and its layout for the GDS
proc gds_block_lefs {} { return [list $::tile_lef] }
proc gds_block_files {} { return [list build/flow/sce_tile/final.gds] }
set tile_libs [lmap corner {slow typical fast} { string cat build/flow/sce_tile/sce_tile_ $corner .lib }]

# Stages
set common_settings {design flow_vts macros free_test_ports tile_master}
set stages [dict create \
    synth     [dict create tool yosys script flow/synth/synth.tcl \
                   inputs [concat $rtl_files flow/synth/abc.script designs/sce.json] \
                   settings {design rtl_files parameters black_boxes macros keep_modules
                             synth_period_ps synth_vts clock_gate_min_flops} \
                   outputs synth.v] \
    floorplan [dict create tool openroad script flow/sce/floorplan.tcl after synth \
                   inputs [list flow/lib/scan.tcl flow/sce/views.tcl flow/sce/macros.tcl \
                               flow/sce/pins.tcl flow/sce/pdn.tcl $tile_lef] \
                   settings [concat $common_settings tile_lef tile_lib shot_master background_master] \
                   outputs 2_floorplan.odb] \
    place     [dict create tool openroad script flow/sce/place.tcl after floorplan \
                   inputs [concat flow/sce/views.tcl $place_inputs] \
                   settings [concat $common_settings tile_lef tile_lib place_density] \
                   outputs 3_place.odb] \
    scan      [dict create tool openroad script flow/sce/scan.tcl after place \
                   inputs [list flow/sce/views.tcl flow/lib/scan.tcl $sdc(func) \
                               build/flow/sce_tile/scan_chains.txt] \
                   settings [concat $common_settings scan_chains] \
                   outputs {3_scan.odb scan_chains.txt}] \
    cts       [dict create tool openroad script flow/sce/cts.tcl after scan \
                   inputs [concat flow/sce/views.tcl flow/lib/cts.tcl flow/lib/scan.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings clock_root_buffer clock_buffers \
                             cluster_size cluster_diameter cts_options late_branch_buffers \
                             late_branch_buffer hold_margin_ps] \
                   outputs {4_cts.odb scan_chains.txt}] \
    grt       [dict create tool openroad script flow/sce/grt.tcl after cts \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings max_layer min_clock_layer route_adjustments hold_margin_ps] \
                   outputs 5_grt.odb] \
    route     [dict create tool openroad script flow/sce/route.tcl after grt \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings max_layer min_clock_layer] \
                   outputs {final.odb final.def final.v}] \
    gds       [dict create tool tclsh script flow/lib/gds.tcl after route \
                   inputs [list build/flow/sce_tile/final.gds $tile_lef] \
                   settings {design macros} outputs final.gds] \
]
