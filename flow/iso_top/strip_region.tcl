# The clock strip west of the column holds the clock tree, the scan_en
# buffers and the tie cells of the tiles' inputs. The ties are put in a
# region over the strip here, which also keeps every other cell of the top
# out of it and in the band below tile 0. Only the ties of tile 0's south
# pins, which face the band, stay in the band. The nets from ties to tile
# pins are left out of repair, which would buffer them as long wires.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {round(($::env(TILE_Y) + 1.0) * $dbu)}]

set ties {}
set tie_nets 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set to_tiles 1
        set above_band 0
        foreach load $loads {
            if {[[[$load getInst] getMaster] getName] ne "iso_tile"} {
                set to_tiles 0
                continue
            }
            lassign [$load getAvgXY] found x y
            if {$y > $band_top} {
                set above_band 1
            }
        }
        if {!$to_tiles || ![llength $loads]} continue
        $net setDoNotTouch 1
        incr tie_nets
        if {$above_band} {
            lappend ties $inst
        }
    }
}
set ties [lsort -unique $ties]

set x0 [$core xMin]
set x1 [expr {round($::env(TILE_X) * $dbu)}]
set y0 [expr {round($::env(TILE_Y) * $dbu)}]
set region [odb::dbRegion_create $block clock_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 [$core yMax]
set group [odb::dbGroup_create $region clock_strip]
foreach inst $ties {
    $group addInst $inst
}
utl::info FLW 952 "Clock strip region holds [llength $ties] ties; $tie_nets tie nets to tile pins left out of repair."
