# The clock strip west of the column holds the clock tree, the scan_en
# buffers and the tile_id ties. The ties are put in a region over the strip
# here, which also keeps every other cell of the top out of it and in the
# band below tile 0.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iso_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![string match tile_id* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend ties [$driver getInst]
            }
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
utl::info FLW 952 "Clock strip region holds [llength $ties] tile_id ties."
