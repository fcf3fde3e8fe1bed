# Cases of eco/ea7f982/vt_swap.tcl on a small database of kit cells: one swap
# that must be made, and four that must stop (a master of another
# footprint, a wrong present master, an unknown instance, an unknown
# master). Prints VT-SWAP CASE lines; exits 1 if any case ends otherwise.
source flow/lib/asap7.tcl
read_lef $tech_lef
foreach lef [cell_lefs {R L}] { read_lef $lef }
source eco/ea7f982/vt_swap.tcl

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip vt_swap_case]
foreach {name master} {u_nand NAND2x1_ASAP7_75t_R u_buf BUFx2_ASAP7_75t_R} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setPlacementStatus PLACED
}

set failures 0
proc expect {label outcome swaps pattern} {
    set failed [catch {apply_vt_swaps $swaps} message]
    set got [expr {$failed ? "stop" : "swap"}]
    if {$got eq $outcome && [regexp -- $pattern $message]} {
        puts "VT-SWAP CASE $label: $got as expected ($message)"
    } else {
        puts "VT-SWAP CASE $label: FAIL, $got ($message)"
        incr ::failures
    }
}
expect same_footprint swap {u_nand NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L} {^1$}
expect other_footprint stop {u_buf BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {differ in size, site, pins or obstructions}
expect wrong_master stop {u_nand NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L} {is a NAND2x1_ASAP7_75t_L, not a NAND2x1_ASAP7_75t_R}
expect no_instance stop {u_none BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {no instance u_none}
expect no_master stop {u_buf BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_Q} {no master BUFx2_ASAP7_75t_Q}
if {[[[$block findInst u_buf] getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    puts "VT-SWAP CASE u_buf: FAIL, a stopped swap changed the instance"
    incr failures
}
if {$failures} { puts "VT-SWAP CASES FAIL $failures"; exit 1 }
puts "VT-SWAP CASES PASS"
