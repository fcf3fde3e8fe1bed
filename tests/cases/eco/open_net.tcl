# The ECO's closing check on a bad layout: the tile's ECO database with the
# wire of one routed signal net removed (the first net that the ECO routed,
# or the first routed signal net if it routed none) must fail as an open net
source flow/lib/flow.tcl
source flow/lib/eco.tcl

read_db $out_dir/eco.odb
set block [ord::get_db_block]
set names [read_names $out_dir/eco_routed.txt]
set net NULL
if {[llength $names] > 0} { set net [$block findNet [lindex $names 0]] }
if {$net eq "NULL"} {
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"
            && [llength [$candidate getITerms]] > 1} {
            set net $candidate
            break
        }
    }
}
if {$net eq "NULL"} { error "no routed signal net to open" }
puts "opened net: [$net getName]"
odb::dbWire_destroy [$net getWire]
check_routed 0 0
