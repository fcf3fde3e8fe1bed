# Simulation models of the ASAP7 cells, from the typical-corner Liberty
yosys -import
source flow/lib/asap7.tcl

set out_file $::env(SCAN_CELL_MODELS)
set vts {R L SL}

# Logic and flops from their Liberty functions. read_liberty leaves out cells
# described by a statetable, which is every ICG; scripts/scan_shift/icg.v
# models the one the flow places.
foreach file [liberty_files typical $vts] {
    read_liberty -ignore_miss_func $file
}
write_verilog -noattr $out_file

# Physical-only cells (taps, fillers, decaps) have no Liberty entry and no
# signal pins, so an empty module stands for each.
set channel [open $out_file a]
foreach lef [cell_lefs $vts] {
    set lef_channel [open $lef]
    set macro ""
    foreach line [split [read $lef_channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set signal_pins 0
        } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
            if {$pin ni {VDD VSS}} { incr signal_pins }
        } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
            if {$signal_pins == 0} { puts $channel "module $macro;\nendmodule\n" }
            set macro ""
        }
    }
    close $lef_channel
}
close $channel
