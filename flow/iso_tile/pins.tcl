# Tile pins. Every south pin and its north partner share one x on M5, so
# abutted tiles connect straight across the channel; clk, scan_en and
# tile_id sit on the west edge near mid-height.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.3

proc bit_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# NORTH-SOUTH PAIRS
# Each entry is {south north}. The groups run west to east: the list from
# the south neighbour, the northbound lane, the result chain, the list to
# the south neighbour.
set pairs {}
foreach {south north} {
    nbr_s_in_  nbr_n_out_
    up_in_     up_out_
    dn_out_    dn_in_
    nbr_s_out_ nbr_n_in_
} {
    foreach name [bit_names $block "${south}*"] {
        set partner [string map [list $south $north] $name]
        if {[$block findBTerm $partner] eq "NULL"} {
            utl::error FLW 901 "Pin $name has no partner $partner."
        }
        lappend pairs [list $name $partner]
    }
}

# The sixteen scan chains run up and down the tile in strips of their own,
# so their pins are spread evenly among the others, alternating north and
# south chains.
set scan_pairs {}
foreach up [bit_names $block "scan_up_in*"] down [bit_names $block "scan_dn_out*"] {
    lappend scan_pairs [list $up [string map {scan_up_in scan_up_out} $up]]
    lappend scan_pairs [list $down [string map {scan_dn_out scan_dn_in} $down]]
}
set count [expr {[llength $pairs] + [llength $scan_pairs]}]

# SLOTS
# Candidate x positions are M5 tracks inside the edge margins that keep a
# clearance of 0.5 um from every supply strap pair.
set m5 [$tech findLayer M5]
set grid [$block findTrackGrid $m5]
set track_x [lmap x [$grid getGridX] { expr {double($x) / $dbu} }]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set strap_pair [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set margin $::env(PIN_EDGE_MARGIN)

proc clear_of_straps {x core_x0 strap_pair} {
    set offset [expr {$x - $core_x0 - $::env(STRAP_OFFSET)}]
    set phase [expr {$offset - floor($offset / $::env(STRAP_PITCH)) * $::env(STRAP_PITCH)}]
    return [expr {$phase > $strap_pair + 0.5 && $phase < $::env(STRAP_PITCH) - 0.5}]
}

set free_tracks {}
foreach x $track_x {
    if {$x < $margin || $x > $width - $margin} continue
    if {[clear_of_straps $x $core_x0 $strap_pair]} {
        lappend free_tracks $x
    }
}

# Take the widest spacing, up to PIN_SLOT_TRACKS tracks, that still gives
# every pair a slot of its own.
for {set step $::env(PIN_SLOT_TRACKS)} {$step >= 2} {incr step -1} {
    set slots {}
    set last -1e9
    foreach x $free_tracks {
        if {$x - $last >= $step * 0.048 - 1e-6} {
            lappend slots $x
            set last $x
        }
    }
    if {[llength $slots] >= $count} break
}
if {[llength $slots] < $count} {
    utl::error FLW 902 "Only [llength $slots] pin slots for $count pin pairs."
}
utl::info FLW 903 "[llength $slots] slots at $step M5 tracks for $count pin pairs."

# Spread the pairs evenly over the slots, with a scan pair every sixteenth
# of the way.
set scan_at {}
set scan_count [llength $scan_pairs]
for {set k 0} {$k < $scan_count} {incr k} {
    lappend scan_at [expr {int(($k + 0.5) * $count / $scan_count)}]
}
set ordered {}
set functional 0
set scan 0
for {set i 0} {$i < $count} {incr i} {
    if {$scan < $scan_count && $i == [lindex $scan_at $scan]} {
        lappend ordered [lindex $scan_pairs $scan]
        incr scan
    } else {
        lappend ordered [lindex $pairs $functional]
        incr functional
    }
}

set slot_count [llength $slots]
set i 0
foreach pair $ordered {
    set index [expr {$count == 1 ? 0 : int(round(double($i) * ($slot_count - 1) / ($count - 1)))}]
    set x [lindex $slots $index]
    lassign $pair south north
    place_pin -pin_name $south -layer M5 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    place_pin -pin_name $north -layer M5 -location [list $x [expr {$height - $pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    incr i
}

# WEST EDGE
# clk at mid-height, scan_en above it, tile_id below, eight M4 tracks apart.
set m4 [$tech findLayer M4]
set grid [$block findTrackGrid $m4]
set track_y [lmap y [$grid getGridY] { expr {double($y) / $dbu} }]
set middle 0
foreach y $track_y {
    if {$y <= $height / 2} {
        set middle $y
    }
}
set pitch [expr {8 * 0.048}]
set west [list clk $middle scan_en [expr {$middle + $pitch}]]
foreach name [bit_names $block "tile_id*"] {
    lappend west $name [expr {$middle - ([llength $west] / 2 - 1) * $pitch}]
}
foreach {name y} $west {
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024]
}
