# sce scan chains: the top's own flops on chains 4 to 6 (core_clk) and 7 (fabric_clk)
source flow/sce/views.tcl
source flow/lib/scan.tcl

read_timing slow
read_tile_timing
read_db $out_dir/3_place.odb
read_constraints func
set_parasitic_model
dont_use_cells

# Flops by clock domain
# No chain crosses a domain, and a flop whose clock leads to no port stops
# the stage.
set domains [dict create core_clk {} fabric_clk {}]
foreach flop [scan_flops] {
    set port [clock_port $flop]
    if {![dict exists $domains $port]} {
        error "scan: [$flop getName] is clocked from '$port', not a known clock port"
    }
    dict lappend domains $port $flop
}
dict for {port flops} $domains { puts "scan flops on $port: [llength $flops]" }

# The scan ports are on the west edge, so each chain runs east along the
# south half of its band and back west along the north half.
set core_chains {4 5 6}
set chains {}
foreach index $core_chains flops [y_bands [dict get $domains core_clk] [llength $core_chains]] {
    lappend chains [list $index scan_in\[$index\] scan_out\[$index\] loop $flops]
}
lappend chains [list 7 scan_in\[7\] scan_out\[7\] loop [dict get $domains fabric_clk]]
stitch_chains $chains $out_dir/scan_chains.txt

# The top's chains must be no longer than a tile's, which sets the test time
set tile_chains build/flow/sce_tile/scan_chains.txt
if {[file exists $tile_chains]} {
    set channel [open $tile_chains]
    set tile_length 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain \S+ \S+ \S+ (\d+)} $line -> length]} {
            set tile_length [expr {max($tile_length, $length)}]
        }
    }
    close $channel
    foreach chain $chains {
        set length [llength [lindex $chain 4]]
        if {$length > $tile_length} {
            error "scan: chain [lindex $chain 0] has $length flops, a tile chain $tile_length"
        }
    }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

report_stage 3_scan
save_stage 3_scan
