# OpenROAD side of the flow library, shared by sce_tile and sce

set block $::env(FLOW_BLOCK)
set stage_name [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "session"}]
source flow/lib/asap7.tcl
source flow/$block/setup.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Every threshold flavour has its LEF, so a later swap needs no new library
proc read_physical {} {
    global tech_lef macros
    read_lef $tech_lef
    foreach lef [cell_lefs {R L SL}] { read_lef $lef }
    foreach macro $macros { read_lef [macro_lef $macro] }
}

# One corner a session, as sign-off times them
proc read_timing {corner} {
    global flow_vts macros
    foreach file [liberty_files $corner $flow_vts] { read_liberty $file }
    foreach macro $macros { read_liberty [macro_liberty $macro] }
}

proc read_constraints {mode} {
    global sdc
    source $sdc($mode)
}

proc set_parasitic_model {} {
    global rc_script
    source $rc_script
}

# Load a saved stage for the slow corner and the main mode. The test controls
# that the setup lists are left free, so that repair buffers and times the
# shift paths too; sign-off holds them by case analysis in each mode.
proc load_stage {stage {corner slow}} {
    global out_dir free_test_ports
    read_timing $corner
    read_db $out_dir/$stage.odb
    read_constraints func
    if {[info exists free_test_ports]} {
        foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
    }
    set_parasitic_model
}

# Slow and fast corners in one session, for repair once the tree is built:
# setup binds at the slow corner and hold at the fast one. Views and reports
# load one corner a session, as sign-off does.
proc block_liberty {corner} { return {} }

proc read_timing_corners {} {
    global flow_vts macros
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [liberty_files $corner $flow_vts] { read_liberty -corner $corner $file }
        foreach macro $macros { read_liberty -corner $corner [macro_liberty $macro] }
        foreach file [block_liberty $corner] { read_liberty -corner $corner $file }
    }
}

# A stage after the clock tree: both corners, propagated clocks, and port
# budgets against the built tree's mean arrival
proc load_built_stage {stage} {
    global out_dir free_test_ports
    read_timing_corners
    read_db $out_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    if {[info exists free_test_ports]} {
        foreach port $free_test_ports { unset_case_analysis [get_ports $port] }
    }
    set_parasitic_model
}

# Cells added by repair and buffering join the supplies before every save
proc save_stage {stage} {
    global out_dir
    global_connect
    write_db $out_dir/$stage.odb
}

proc dont_use_cells {} {
    global dont_use_cells flow_vts
    set_dont_use $dont_use_cells
    foreach vt {R L SL} {
        if {$vt ni $flow_vts} { set_dont_use *_ASAP7_75t_$vt }
    }
}

# Run commands with their output in a report file as well as the log
proc report_to {name commands} {
    global report_dir
    sta::redirect_file_begin $report_dir/$name
    set failed [catch {uplevel 1 $commands} message]
    sta::redirect_file_end
    if {$failed} { error $message }
    set channel [open $report_dir/$name]
    puts [read $channel]
    close $channel
}

# Figures of a stage for the run table, as name value pairs
proc stage_figures {stage} {
    global report_dir
    set block_db [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set area [expr {$area / $micron / $micron}]
    set core [$block_db getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    set figures [dict create stage $stage \
        wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        cells $cells area_um2 [format %.1f $area] \
        utilization [expr {$core_area > 0 ? [format %.3f [expr {$area / $core_area}]] : 0}]]
    set channel [open $report_dir/$stage.figures w]
    dict for {name value} $figures { puts $channel "$name $value" }
    close $channel
    return $figures
}

# Timing, area and cell use after a stage
proc report_stage {stage} {
    report_to $stage.rpt {
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -group_path_count 3 -digits 1
        report_wns -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_design_area
        report_cell_usage -verbose
    }
    puts "figures: [stage_figures $stage]"
}
