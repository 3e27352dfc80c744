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

# The west pins must sit on the top's M4 tracks, or the router finds no
# access to them; that holds only where the pitch is whole M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
foreach entry $tiles {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                lassign [$iterm getAvgXY] found x y
                if {($y - $origin) % $step != 0} {
                    utl::error FLW 943 "Pin [$inst getName]/[$mterm getName] lies between M4 tracks."
                }
            }
        }
    }
}

# Nets from tile to tile cross a channel that holds no rows. Repair would
# put its buffers in the band or the strip, hundreds of microns away, so
# these nets, and the open outputs of tile 0's south and tile 15's north
# edge, are left as they are.
set abutted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set tile_only 1
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne "iso_tile"} {
            set tile_only 0
            break
        }
    }
    if {$tile_only} {
        $net setDoNotTouch 1
        incr abutted
    }
}
utl::info FLW 944 "Left $abutted nets between tiles out of repair."
