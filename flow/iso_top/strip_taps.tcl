# Taps for short rows. The tap step skips rows under about 14 um beside a
# macro, which leaves the clock strip and the band's ends without wells
# tied; every such row gets a tap at its west end.

set block [ord::get_db_block]
set db [ord::get_db]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

# Row spans that already hold a tap.
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_STRIP_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus LOCKED
    incr added
}
utl::info FLW 951 "Added $added taps to rows without one."
