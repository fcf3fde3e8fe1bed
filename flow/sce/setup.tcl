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
# Each tile's reset register, which the plan puts beside its tile, and the
# core's own core_up register hold the same value, and opt_merge made them
# one register that drove all eight tiles' core_rst_n pins: that path
# missed setup into tile 3 in flat timing (-7.6 ps on the top of commit
# 346ade6) and into tile 7 by 91.4 ps after the tree once the broadcast
# registers had moved.
set keep_registers {{sce_tile_gate*/w:tile_rst_n} {sce/w:core_up}}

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
# pins. The ports are on M4 except core_clk, which comes in on M7. Macros
# are judged one instance at a time, because background bank A is MY and
# bank B R0, facing each other across the read mux.
set max_layer M7
set pin_layer M4
set supply_pin_layer M9
set macro_halo 1.0
set pin_sides {
    s_axis_* west  scan_* west  core_rst_n west  fabric_rst_n west  fabric_clk west
    m_axis_* east  core_clk {north M7}
}
set macro_orientations {
    u_tile_[0-3]          sce_tile         R0  north
    u_tile_[4-7]          sce_tile         MX  south
    u_shot_buf.u_bank_*   fakeram_256x64   MY  spine
    u_bg_buf.u_bank_0.*   fakeram_256x128  MY  spine
    u_bg_buf.u_bank_1.*   fakeram_256x128  R0  spine
    u_out_buf.u_ring_*    fakeram_256x64   R0  spine
}
set scan_chains {4 5 6 7}

# Modes, the first is the one the flow times
set sdc(func) constraints/sce.func.sdc
set sdc(shift) constraints/sce.shift.sdc

# Placement
set place_density 0.55
set hold_margin_ps 20

# The tile's Liberty view joins the placement key once it exists, so its
# arrival reruns placement; make places the top only after the views.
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

# Each tile's root gate is placed at its clock pin, and a hand-built trunk
# reaches the eight gates (flow/sce/clock.tcl). The tree builder balances
# the top's gated branches against the free ones by their levels.
set tile_gate_cell ICGx2_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_root_buffer BUFx24_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set cts_options {}

# Routing: signals on M2 to M7
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25}

# The global router keeps clock nets that drive no register (the trunk and
# the upper levels of the top's trees) on these layers. From M4 it put two
# thirds of the west half's runs on M4 and all of the east half's on M6, and
# the west tiles saw the clock 20 to 25 ps later.
set min_clock_layer M6
# The first top spent 45 of its 167 minutes of detailed routing on its last
# two faults, in passes 5 to 64.
set route_passes 20
# The detailed router's result depends on its thread count, so the route
# stage pins it (10, as the last routed top), and the ECO's routing stage
# too (4)
# Slew and capacitance are repaired again on the global route's parasitics
set grt_slew_margin 10
set grt_cap_margin 10
set grt_setup_margin_ps 20

# ECO after routing
# Only hold is repaired. The flow's sessions leave scan_mode free, so the
# reset bypass is timed as a combinational path from fabric_rst_n to the
# egress ports (-421 ps on the routed top), and setup repair would rework
# paths that sign-off does not time.
# The flow's own extraction gives the scan link that missed hold -0.53 ps
# at fast, as sign-off does (-0.531 ps), so 1 ps covers the difference.
set eco_hold_margin_ps 1
# Hold repair on the routed top. On the route of commit 8af464e's RTL the
# flow's extraction gives hold +7.4 ps at fast, so it inserts nothing
# (runs/egress_reset.rst).
set eco_hold_repair 1
set eco_route_passes 10
# New sessions in which held nets that the router's faults name are routed
# again from their global route (flow/lib/eco_route_sessions.tcl)
set eco_release_rounds 2
set eco_hold_caps {M2 {0.013 0.002} M3 {0.013 0.002}}
set layout_name eco

# The tile's views for both corners, and its layout for the GDS
proc gds_block_lefs {} { return [list $::tile_lef] }
# The tile's signed layout (after its ECO), which the top's GDS takes in
set tile_gds build/flow/sce_tile/eco.gds
proc gds_block_files {} { return [list $::tile_gds] }
set tile_libs [lmap corner {slow typical fast} { string cat build/flow/sce_tile/sce_tile_ $corner .lib }]

# Stages
set common_settings {design flow_vts macros free_test_ports tile_master}
set stages [dict create \
    synth     [dict create tool yosys script flow/synth/synth.tcl \
                   inputs [concat $rtl_files flow/synth/abc.script designs/sce.json] \
                   settings {design rtl_files parameters black_boxes macros keep_modules keep_registers
                             synth_period_ps synth_vts clock_gate_min_flops} \
                   outputs synth.v] \
    floorplan [dict create tool openroad script flow/sce/floorplan.tcl after synth \
                   inputs [list flow/lib/scan.tcl flow/sce/views.tcl flow/sce/macros.tcl \
                               flow/sce/pins.tcl flow/sce/pdn.tcl $tile_lef] \
                   settings [concat $common_settings tile_lef tile_lib shot_master background_master] \
                   outputs 2_floorplan.odb] \
    place     [dict create tool openroad script flow/sce/place.tcl after floorplan \
                   inputs [concat flow/sce/views.tcl flow/sce/clock.tcl $place_inputs] \
                   settings [concat $common_settings tile_lef tile_lib place_density tile_gate_cell] \
                   outputs 3_place.odb] \
    scan      [dict create tool openroad script flow/sce/scan.tcl after place \
                   inputs [list flow/sce/views.tcl flow/lib/scan.tcl $sdc(func) \
                               build/flow/sce_tile/scan_chains.txt] \
                   settings [concat $common_settings scan_chains] \
                   outputs {3_scan.odb scan_chains.txt}] \
    cts       [dict create tool openroad script flow/sce/cts.tcl after scan \
                   inputs [concat flow/sce/views.tcl flow/sce/clock.tcl flow/lib/cts.tcl flow/lib/scan.tcl \
                               $sdc(func) $tile_libs] \
                   settings [concat $common_settings tile_lib clock_root_buffer clock_buffers \
                             cluster_size cluster_diameter cts_options trunk_buffer trunk_root_buffer delay_buffer tile_gate_cell \
                             hold_margin_ps] \
                   outputs {4_cts.odb scan_chains.txt}] \
    grt       [dict create tool openroad script flow/sce/grt.tcl after cts \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings max_layer min_clock_layer route_adjustments hold_margin_ps \
                             grt_slew_margin grt_cap_margin grt_setup_margin_ps] \
                   outputs 5_grt.odb] \
    route     [dict create tool openroad script flow/sce/route.tcl after grt \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings max_layer min_clock_layer route_passes] \
                   threads 10 outputs {final.odb final.def final.v}] \
    extract   [dict create tool openroad script flow/sce/extract.tcl after route \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl $sdc(func) $tile_libs] \
                   settings $common_settings outputs final.spef] \
    eco_repair [dict create tool openroad script flow/sce/eco_repair.tcl after {route extract} \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl flow/lib/eco.tcl $sdc(func) $tile_libs] \
                   settings [concat $common_settings max_layer min_clock_layer route_adjustments \
                             eco_hold_margin_ps eco_hold_repair] \
                   outputs {eco_repair.odb eco_repair.def eco_repair.guide eco_nets.txt eco_cells.txt}] \
    eco_route [dict create tool tclsh script flow/lib/eco_route_sessions.tcl tools openroad after eco_repair \
                   inputs [list flow/sce/eco_route.tcl flow/lib/flow.tcl flow/sce/views.tcl flow/lib/route.tcl flow/lib/eco.tcl $tile_lef] \
                   settings [concat $common_settings tile_lef max_layer min_clock_layer \
                             eco_route_passes eco_hold_caps eco_release_rounds] \
                   threads 4 outputs {eco_route.def eco_routed.txt}] \
    eco       [dict create tool openroad script flow/sce/eco.tcl after eco_route \
                   inputs [concat flow/sce/views.tcl flow/lib/route.tcl flow/lib/eco.tcl \
                               $sdc(func) $tile_libs] \
                   settings $common_settings outputs {eco.odb eco.def eco.v}] \
    gds       [dict create tool tclsh script flow/lib/gds.tcl after eco \
                   inputs [list $tile_gds $tile_lef] \
                   settings {design macros layout_name} outputs eco.gds] \
]

# Thread counts
# A stage's result can depend on its thread count (the tile's tree stage
# gave other databases at 6 threads than at 4), and the signed top ran
# every OpenROAD stage but the pinned routes at the make's 6, so each
# stage pins its count, whatever FLOW_THREADS says. The count is not part
# of a stage's key.
dict for {name spec} $stages {
    if {[dict get $spec tool] eq "openroad" && ![dict exists $spec threads]} {
        dict set stages $name threads 6
    }
}
