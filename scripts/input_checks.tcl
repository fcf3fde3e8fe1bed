# Setup and hold of each data input against each clock, as write_timing_model gives them

# An input's setup against a clock is its largest data arrival less the
# capture clock's latency plus the register's setup time, over the checks of
# that clock that it reaches, and its hold the other way round. Each input
# is launched from each clock's edge in turn. A line of the file holds the
# input, the clock's pin, and the setup (rise, fall) and hold (rise, fall)
# in ps, with "-" where there is no check.
proc input_checks {file} {
    set inputs [all_inputs -no_clocks]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    set channel [open $file w]
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $inputs
        set clock_pins [lmap pin [$clock sources] { get_full_name $pin }]
        foreach port $inputs {
            set row {}
            foreach {delay edge} {max rise max fall min rise min fall} {
                set worst {}
                # Every endpoint is read, because a path delay that ignores
                # the clock latency ranks its endpoints by slack in another
                # order than by this value
                set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                              -group_path_count 1000000]
                foreach end $ends {
                    # Paths on to an output port are the model's delay arcs, not checks
                    if {[get_full_name [get_property $end endpoint]] in $outputs} continue
                    set clock_edge [$end target_clk_edge]
                    if {$clock_edge eq "NULL"} continue
                    if {[$clock_edge transition] ne "^"} {
                        error "[get_full_name $port] reaches a check on the falling edge of [get_name $clock]"
                    }
                    set arrival [sta::time_sta_ui [$end data_arrival_time]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set margin [sta::time_sta_ui [$end margin]]
                    if {$delay eq "max"} {
                        set value [expr {$arrival - $latency + $margin}]
                    } else {
                        set value [expr {$latency - $arrival + $margin}]
                    }
                    if {$worst eq "" || $value > $worst} { set worst $value }
                }
                lappend row [expr {$worst eq "" ? "-" : $worst}]
            }
            foreach pin $clock_pins {
                puts $channel [join [list [get_full_name $port] $pin {*}$row] \t]
            }
        }
        unset_input_delay -clock $clock $inputs
    }
    close $channel
}
