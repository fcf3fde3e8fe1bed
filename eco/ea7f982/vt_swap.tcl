# Threshold-voltage swaps on a routed database
#
# Each swap names an instance, the master that it must have now and the
# master that it gets. A swap is made only between masters whose abstracts
# agree in size, site, pin names, pin shapes and obstructions on every
# layer but the implants, as ASAP7's R and L flavours of one cell do: their
# abstracts differ only in the threshold-voltage implant shapes (RVTN and
# RVTP against LVTN and LVTP). The routed wires then reach the same shapes,
# and the database needs no new routing, only a new GDS. Anything else
# stops the stage.

# Pin and obstruction shapes of a master, layer by layer, in one string
proc vt_swap_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            set name -
        } elseif {[$layer getType] eq "IMPLANT"} {
            continue
        } else {
            set name [$layer getName]
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [list obstructions [lsort $boxes]]
    return [lsort -index 1 $shapes]
}

proc vt_swap_footprint {master} {
    set site [$master getSite]
    list [$master getWidth] [$master getHeight] \
        [expr {$site eq "NULL" ? "-" : [$site getName]}] [vt_swap_shapes $master]
}

# swaps: a flat list of instance, present master, new master
proc apply_vt_swaps {swaps} {
    if {[llength $swaps] % 3 != 0} {
        error "vt_swap: the list needs an instance, its master and the new master for each swap"
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set done 0
    foreach {name from to} $swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "vt_swap: no instance $name" }
        set master [$inst getMaster]
        if {[$master getName] ne $from} {
            error "vt_swap: $name is a [$master getName], not a $from"
        }
        set target [$db findMaster $to]
        if {$target eq "NULL"} { error "vt_swap: no master $to" }
        if {[vt_swap_footprint $master] ne [vt_swap_footprint $target]} {
            error "vt_swap: $from and $to differ in size, site, pins or obstructions"
        }
        if {![$inst swapMaster $target]} { error "vt_swap: $name could not take $to" }
        if {[[$inst getMaster] getName] ne $to} { error "vt_swap: $name is not a $to after the swap" }
        puts "vt_swap: $name $from -> $to"
        incr done
    }
    puts "vt_swap: $done swaps"
    return $done
}
