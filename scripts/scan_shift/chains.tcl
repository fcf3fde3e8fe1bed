# Chain files against their netlists, as arguments for the shift benches

proc fail {message} {
    puts stderr "scan chains: $message"
    exit 1
}

proc read_text {file} {
    if {![file isfile $file]} { fail "$file is missing" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Chains as the flow writes them: a line `chain INDEX IN_PORT OUT_PORT
# LENGTH INVERTED`, then one flop a line from SI to QN. Any other line fails.
proc read_chains {file} {
    set chains [dict create]
    set index ""
    set number 0
    foreach line [split [read_text $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain\s} $line]} {
            if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([01])$} $line -> index in_port out_port length inverted]} {
                fail "$file:$number: unreadable chain line '$line'"
            }
            if {[dict exists $chains $index]} { fail "$file:$number: chain $index appears twice" }
            if {$in_port ne "scan_in\[$index\]" || $out_port ne "scan_out\[$index\]"} {
                fail "$file:$number: chain $index runs from $in_port to $out_port, the bench drives scan_in\[$index\] and reads scan_out\[$index\]"
            }
            if {$inverted != $length % 2} {
                fail "$file:$number: chain $index of $length flops is marked inverted $inverted"
            }
            dict set chains $index [dict create length $length inverted $inverted]
            set flops($index) {}
        } elseif {[regexp {^\S+$} $line]} {
            if {$index eq ""} { fail "$file:$number: flop '$line' before any chain line" }
            lappend flops($index) $line
        } else {
            fail "$file:$number: unreadable line '$line'"
        }
    }
    dict for {index chain} $chains {
        dict set chains $index flops $flops($index)
        set listed [llength $flops($index)]
        if {$listed != [dict get $chain length]} {
            fail "$file: chain $index gives length [dict get $chain length] and lists $listed flops"
        }
    }
    return $chains
}

# The file escapes brackets in instance names, the netlist does not
proc netlist_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# Nets of a netlist as write_verilog gives them, escapes and padding removed
proc net_name {text} {
    return [string trimleft [string trim $text] \\]
}

# Scan flops with their SI and QN nets, and the input net behind every
# buffer, hold buffer, scan_out gate and assign, for tracing a chain through them
proc read_netlist {netlist} {
    set flops [dict create]
    set behind [dict create]
    set cell ""
    foreach line [split [read_text $netlist] \n] {
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> target source]} {
            dict set behind [net_name $target] [net_name $source]
            continue
        }
        if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> master name] && $master ni {module input output inout wire assign}} {
            set cell $master
            set instance $name
            set pins [dict create]
        }
        if {$cell eq ""} continue
        foreach {match pin net} [regexp -all -inline {\.(\w+)\((\\\S+\s|[^\s()]+)\s*\)} $line] {
            dict set pins $pin [net_name $net]
        }
        if {[string match *)\;* $line]} {
            if {[string match SDFH* $cell]} {
                set ends {}
                foreach pin {SI QN} { lappend ends [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "nothing"}] }
                dict set flops $instance $ends
            } elseif {[regexp {^(BUF|HB)} $cell] && [dict exists $pins Y]} {
                dict set behind [dict get $pins Y] [dict get $pins A]
            } elseif {[regexp {^AND2} $cell] && [string match *_gate $instance] && [dict exists $pins Y]} {
                # the flow's scan_out gate, whose B is scan_en
                dict set behind [dict get $pins Y] [dict get $pins A]
            }
            set cell ""
        }
    }
    return [list $flops $behind]
}

# The net at the far side of any buffers and assigns
proc source_net {behind net} {
    for {set step 0} {$step < 64 && [dict exists $behind $net]} {incr step} {
        set net [dict get $behind $net]
    }
    return $net
}

# Every muxed-scan flop of the netlist on exactly one chain, in the order
# that the netlist joins them from scan_in to scan_out
proc check_netlist {netlist file chains} {
    lassign [read_netlist $netlist] scan_flops behind
    if {[dict size $scan_flops] == 0} { fail "$netlist has no SDFH flops" }

    set listed [dict create]
    dict for {index chain} $chains {
        foreach flop [dict get $chain flops] {
            set name [netlist_name $flop]
            if {![dict exists $scan_flops $name]} { fail "$file: chain $index lists $flop, no SDFH flop of $netlist" }
            if {[dict exists $listed $name]} { fail "$file: $flop is listed twice" }
            dict set listed $name 1
        }
    }
    set missing [lmap name [dict keys $scan_flops] { expr {[dict exists $listed $name] ? [continue] : $name} }]
    if {[llength $missing]} {
        fail "$netlist: SDFH flops on no chain of $file: [llength $missing], first [lindex $missing 0]"
    }

    dict for {index chain} $chains {
        set previous scan_in\[$index\]
        set position 0
        foreach flop [dict get $chain flops] {
            lassign [dict get $scan_flops [netlist_name $flop]] si qn
            set source [source_net $behind $si]
            if {$source ne $previous} {
                fail "$file: chain $index, flop $position ($flop) takes SI from $source in $netlist, not from $previous"
            }
            set previous $qn
            incr position
        }
        set source [source_net $behind scan_out\[$index\]]
        if {$source ne $previous} {
            fail "$file: chain $index ends on $previous, but scan_out\[$index\] is driven from $source in $netlist"
        }
    }
}

# args OUT {NETLIST CHAIN_FILE INDICES}..., or break OUT CHAIN_FILE INDEX TILE
lassign $argv mode out_file
switch $mode {
    args {
        set arguments {}
        foreach {netlist file indices} [lrange $argv 2 end] {
            set chains [read_chains $file]
            if {[lsort -integer [dict keys $chains]] ne [lsort -integer $indices]} {
                fail "$file has chains [dict keys $chains], the bench expects $indices"
            }
            check_netlist $netlist $file $chains
            foreach index $indices {
                set chain [dict get $chains $index]
                lappend arguments "+chain[llength $arguments]=$index:[dict get $chain length]:[dict get $chain inverted]"
            }
        }
        if {![llength $arguments]} { fail "no chain files given" }
        set channel [open $out_file w]
        puts $channel [join $arguments]
        close $channel
    }
    break {
        # The flop halfway along the chain gets its SI forced
        lassign [lrange $argv 2 end] file index tile
        set chains [read_chains $file]
        if {![dict exists $chains $index]} { fail "$file has no chain $index" }
        set flops [dict get $chains $index flops]
        set position [expr {[llength $flops] / 2}]
        set flop [netlist_name [lindex $flops $position]]
        set channel [open $out_file w]
        puts $channel "// Written by scripts/scan_shift/chains.tcl from $file"
        puts $channel "`define BREAK_TILE $tile"
        puts $channel "`define BREAK_PIN u_tile_$tile.\\$flop .SI"
        puts $channel "`define BREAK_CHAIN $index"
        puts $channel "`define BREAK_POSITION $position"
        puts $channel "`define BREAK_FLOP \"[string map {\\ \\\\} $flop]\""
        close $channel
    }
    default { fail "unknown mode '$mode'" }
}
