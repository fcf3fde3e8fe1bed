# sce_tile: one of the eight shape-correction tiles

set design sce_tile

# RTL as the sign-off design description lists it
proc design_files {json} {
    set channel [open $json]
    set text [read $channel]
    close $channel
    if {![regexp {"files":\s*\[([^\]]*)\]} $text -> listing]} {
        error "$json has no file list"
    }
    return [regexp -all -inline {[^\s",]+} $listing]
}
set rtl_files [design_files designs/sce_tile.json]
set parameters {}
set black_boxes {}
set macros {}
set keep_modules {
    sce_window sce_profile_table sce_ctrl_points sce_evaluator
    sce_accumulate sce_decision sce_clipper sce_job_ctrl
}
set keep_registers {}

# Synthesis
# ABC sees neither the wires, the fanout buffering between units, the flops'
# clock-to-output nor the margins, which together took 350 ps of the first
# placed run's 1,000. Its target leaves room for them.
set synth_period_ps 650
set synth_vts {R L}
set flow_vts {R L}
set clock_gate_min_flops 3

# Floorplan
# The core is sized below the planned 58%, since the clock tree, hold repair
# and the repair after global route grew the tile from 57.6% placed to 61.6%
# at global route (run tile_grt_rebuilt). Sized at 55% it ends near 58%.
set utilization 0.55
set aspect_ratio 0.45
set core_margin 1.08
set max_layer M5
set pin_layer M5
set supply_pin_layer M5
set pin_sides {* south}
set scan_chains {0 1 2 3}

# Placement
# A density just above the utilization spreads the cells evenly, which
# eases pin access on M2.
set place_density 0.58

# Clock tree: LVT buffers, clusters small enough for the 60 ps clock-pin
# slew at the typical corner
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size 24
set cluster_diameter 40
# No non-default rule on the tile's clock nets: with the tree builder's
# rule, window clock nets detoured round the congested window region at
# global route (one net 94 guides against 58), which the tree's estimate
# never saw, and the stage ended at -4.7 ps of hold; without it +14.2 ps
set cts_options {-apply_ndr none}
# Synthesis maps the clock gates to the kit's weakest gate (ICGx1, RVT).
# Behind it each window slot's subtree spans most of the tile, and the
# arrivals at global route spread over 152 ps. An LVT ICGx2 halves that.
set clock_gate_tree_cell ICGx2_ASAP7_75t_L
set hold_margin_ps 15

# Routing: signals on M2 to M5, the clock on M4 and M5
# With 0.25 on every layer the global route left M5 at 6% and M2 at 58%,
# and detailed routing stalled with 17,929 faults after its first pass, most
# of them on M2. The lower layers give up more of their tracks, so that
# wiring climbs to M4 and M5.
set route_adjustments {M2 0.5 M3 0.45 M4 0.3 M5 0.2}
# The clock keeps to M4 and M5, at under half the resistance of M2 and M3.
# On M3 one leaf net of the window took 206 ps at the fast corner after
# global route, and hold failed by 72 ps on the scan path it captured.
set min_clock_layer M4
# Slew and capacitance are repaired again on the global route's parasitics.
# Detailed routing detoured a few long nets beyond the global route (49
# pins up to 30% over the 0.32 ns limit after routing, when only placement
# estimates were repaired), so the margin is as wide as the ECO's.
set grt_slew_margin 20
set grt_cap_margin 20

# The router reached its last few faults within eight passes, and its
# passes are bounded as at the top
set route_passes 20
# The detailed router's result depends on its thread count, so the route
# stage pins it (12, as the signed layout was routed)

# ECO after routing
# The ECO repairs slew, capacitance and setup where they miss on the routed
# tile's own extraction. With margins (20% on slew and capacitance, 15 ps
# on hold), on a tile that missed nothing, it resized or added 21 cells, and
# the routing of their 42 nets among the held wires stalled at 63 faults
# after six passes (caps on via landings then; see eco_hold_caps).
# Hold keeps no margin. With 5 ps (commit 3990388), meant to leave room
# for flat timing at the top, the ECO added 9 hold buffers, 21 kept nets
# over them were routed again, and the routing among the held wires ended
# at 11 faults after ten passes; a second session, with the 7 held nets in
# those faults released, still had 31 after six passes when it was
# stopped. So whether the tile's +1.8 ps of
# hold (clean run of 71a584f) holds up in flat timing is left to
# make flat-timing, and a shortfall is for the global route's repair,
# whose hold the clock nets' rules still move after the repair.
set eco_slew_margin 0
set eco_cap_margin 0
set eco_hold_margin_ps 0
# Passes of the router for the changed nets among the held wires
set eco_route_passes 10
# New sessions in which held nets that the router's faults name are routed
# again from their global route (flow/lib/eco_route_sessions.tcl)
set eco_release_rounds 2
# Caps on held M2 and M3 wire ends (length beyond each end, width beside
# it, um), none on via landings (flow/lib/eco.tcl). A new wire must stay
# 0.020 from a held corner and 0.031 from a facing line end, where the
# router keeps only its spacing of 0.018. Spacing to the caps makes up the
# difference: without them, a tile ECO left three M3 corner-spacing faults
# that only sign-off found. Caps on M4 and M5, as wide as their corner
# rule needs (0.016), blocked the next track and left 257 shorts on M4.
set eco_hold_caps {M2 {0.013 0.002} M3 {0.013 0.002}}
set layout_name eco

# Modes, with the test controls left free in the flow
set sdc(func) constraints/sce_tile.func.sdc
set sdc(shift) constraints/sce_tile.shift.sdc
set free_test_ports {scan_en scan_mode}

# Stages
# Each stage is keyed on the settings it reads, so that a setting for a later
# stage does not bring an earlier one back.
set common_settings {design flow_vts macros free_test_ports}
set stages [dict create \
    synth     [dict create tool yosys script flow/synth/synth.tcl \
                   inputs [concat $rtl_files flow/synth/abc.script designs/sce_tile.json] \
                   settings {design rtl_files parameters black_boxes macros keep_modules keep_registers
                             synth_period_ps synth_vts clock_gate_min_flops} \
                   outputs synth.v] \
    floorplan [dict create tool openroad script flow/sce_tile/floorplan.tcl after synth \
                   inputs [list flow/lib/scan.tcl flow/sce_tile/pins.tcl flow/sce_tile/pdn.tcl $sdc(func)] \
                   settings [concat $common_settings utilization aspect_ratio core_margin max_layer pin_layer] \
                   outputs {2_floorplan.odb sce_tile.lef}] \
    gpl       [dict create tool openroad script flow/sce_tile/gpl.tcl after floorplan \
                   inputs [list $sdc(func)] settings [concat $common_settings place_density] \
                   outputs 3_gpl.odb] \
    place     [dict create tool openroad script flow/sce_tile/place.tcl after gpl \
                   inputs [list $sdc(func)] settings $common_settings outputs 3_place.odb] \
    scan      [dict create tool openroad script flow/sce_tile/scan.tcl after place \
                   inputs [list flow/lib/scan.tcl $sdc(func)] \
                   settings [concat $common_settings scan_chains] \
                   outputs {3_scan.odb scan_chains.txt}] \
    cts       [dict create tool openroad script flow/sce_tile/cts.tcl after scan \
                   inputs [list flow/lib/cts.tcl flow/lib/scan.tcl $sdc(func)] \
                   settings [concat $common_settings clock_root_buffer clock_buffers \
                             cluster_size cluster_diameter cts_options clock_gate_tree_cell hold_margin_ps] \
                   outputs {4_cts.odb scan_chains.txt}] \
    grt       [dict create tool openroad script flow/sce_tile/grt.tcl after cts \
                   inputs [list flow/lib/route.tcl $sdc(func)] \
                   settings [concat $common_settings max_layer min_clock_layer route_adjustments hold_margin_ps \
                             grt_slew_margin grt_cap_margin] \
                   outputs 5_grt.odb] \
    route     [dict create tool openroad script flow/sce_tile/route.tcl after grt \
                   inputs [list flow/lib/route.tcl $sdc(func)] \
                   settings [concat $common_settings max_layer min_clock_layer route_passes] \
                   threads 12 outputs {final.odb final.def final.v}] \
    extract   [dict create tool openroad script flow/sce_tile/extract.tcl after route \
                   inputs [list flow/lib/route.tcl $sdc(func)] settings $common_settings \
                   outputs final.spef] \
    eco_repair [dict create tool openroad script flow/sce_tile/eco_repair.tcl after {route extract} \
                   inputs [list flow/lib/route.tcl flow/lib/eco.tcl $sdc(func)] \
                   settings [concat $common_settings max_layer min_clock_layer route_adjustments \
                             eco_hold_margin_ps eco_slew_margin eco_cap_margin] \
                   outputs {eco_repair.odb eco_repair.def eco_repair.guide eco_nets.txt eco_cells.txt}] \
    eco_route [dict create tool tclsh script flow/lib/eco_route_sessions.tcl tools openroad after eco_repair \
                   inputs [list flow/sce_tile/eco_route.tcl flow/lib/flow.tcl flow/lib/route.tcl flow/lib/eco.tcl] \
                   settings [concat $common_settings max_layer min_clock_layer \
                             eco_route_passes eco_hold_caps eco_release_rounds] \
                   threads 6 outputs {eco_route.def eco_routed.txt}] \
    eco       [dict create tool openroad script flow/sce_tile/eco.tcl after eco_route \
                   inputs [list flow/lib/route.tcl flow/lib/eco.tcl $sdc(func)] \
                   settings $common_settings outputs {eco.odb eco.def eco.v}] \
    gds       [dict create tool tclsh script flow/lib/gds.tcl after eco \
                   settings {design macros layout_name} outputs eco.gds] \
]
foreach corner {slow typical fast} {
    dict set stages views_$corner [dict create tool openroad script flow/sce_tile/views.tcl \
        after eco inputs [list flow/lib/route.tcl scripts/view_slew_tables.py $sdc(func)] settings $common_settings \
        env [list FLOW_CORNER $corner] outputs ${design}_$corner.lib]
}

# Thread counts
# The tree stage's result depends on the thread count too: the tree and
# global route run at 6 threads gave other databases than at 4 (global
# route hold +15.0 against +14.2 ps, 32,667 cells against 32,692), while a
# second run at 4 gave the same bytes. The signed tile's tree and global
# route ran at 4 and every other OpenROAD stage at the make's 6, so each
# stage pins its count, whatever FLOW_THREADS says. The count is not part
# of a stage's key.
dict set stages cts threads 4
dict set stages grt threads 4
dict for {name spec} $stages {
    if {[dict get $spec tool] eq "openroad" && ![dict exists $spec threads]} {
        dict set stages $name threads 6
    }
}
