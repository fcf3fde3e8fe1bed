# Standard-cell utilization of the placed or final tile

source flow/lib/asap7.tcl

proc um {value} { expr {double($value) / $::micron} }

# Neither the requirements nor the plan give a tolerance on the tile's 58%,
# so the figure must lie within 55 to 61%. Taps, fill and decaps are not
# counted as cells.
set utilization_low 0.55
set utilization_high 0.61
set tile_db $::env(CHECK_TILE_DB)
if {![file exists $tile_db]} {
    puts "UTILIZATION FAIL missing database $tile_db"
    exit 1
}
if {[file extension $tile_db] eq ".def"} {
    read_lef $tech_lef
    foreach lef [cell_lefs {R L SL}] { read_lef $lef }
    read_def $tile_db
} else {
    read_db $tile_db
}
set block_db [ord::get_db_block]
set micron [$block_db getDefUnits]
set cell_area 0.0
set cells 0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts "UTILIZATION FAIL the tile holds a macro, [$inst getName]"
        exit 1
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
set core [$block_db getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
    puts "UTILIZATION FAIL the tile's core is empty in $tile_db"
    exit 1
}
set utilization [expr {$cell_area / $core_area}]
set figures [format "%s: %d cells, %.1f um2 in a core of %.3f x %.3f um, utilization %.1f%%" \
    $tile_db $cells $cell_area [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    puts "UTILIZATION FAIL $figures, [format "outside %.0f to %.0f%%" [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]"
    exit 1
}
puts "UTILIZATION PASS $figures"
exit 0
