# Sixteen tiles in one column, tile k at TILE_Y + k * TILE_PITCH, all
# upright, so that each tile's north pins face the next tile's south pins.

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iso_tile"} {
        regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
        lappend tiles [list $index $inst]
    }
}
if {[llength $tiles] != 16} {
    utl::error FLW 941 "Found [llength $tiles] tiles, not 16."
}

# The channel between tiles must stay plain and short: at most 10 um, and a
# whole number of row pairs so that every tile's rails line up.
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[[lindex $tiles 0 1] getMaster] getHeight]) / $dbu}]
set channel [expr {$::env(TILE_PITCH) - $height}]
set pairs [expr {$channel / 0.54}]
if {$channel <= 0 || $channel > 10 || abs($pairs - round($pairs)) > 1e-6} {
    utl::error FLW 942 "A tile pitch of $::env(TILE_PITCH) um leaves a channel of $channel um."
}

foreach entry [lsort -integer -index 0 $tiles] {
    lassign $entry index inst
    set y [expr {$::env(TILE_Y) + $index * $::env(TILE_PITCH)}]
    place_macro -macro_name [$inst getName] -location [list $::env(TILE_X) $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
