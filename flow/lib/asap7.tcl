# ASAP7 kit files and cell choices, as laid out in the ORFS platform

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl
set rcx_rules $kit_dir/rcx_patterns.rules

# Corners
set corner_code(slow) SS
set corner_code(typical) TT
set corner_code(fast) FF

# Threshold flavours: cell suffix and Liberty tag
set vt_tag(R) RVT
set vt_tag(L) LVT
set vt_tag(SL) SLVT

proc cell_lefs {vts} {
    global kit_dir
    lmap vt $vts { string cat $kit_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }
}

proc liberty_files {corner vts} {
    global kit_dir corner_code vt_tag
    set code $corner_code($corner)
    set files {}
    foreach vt $vts {
        set tag $vt_tag($vt)
        foreach group {AO OA SIMPLE} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${code}_nldm_211120.lib.gz
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${code}_nldm_220122.lib.gz
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib
    }
    return $files
}

proc sequential_liberty {corner vt} {
    global kit_dir corner_code vt_tag
    return $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_$vt_tag($vt)_$corner_code($corner)_nldm_220123.lib
}

proc macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc macro_liberty {name} { return $::kit_dir/lib/NLDM/$name.lib }

# Cells the flow places by name
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set port_driver_cell BUFx4_ASAP7_75t_R

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# fractional-drive cells crowd the pins; scan flops and gates are placed by the
# flow itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Plain flop to its muxed-scan twin (same QN function with SE low)
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
