# Scan at the top, once global placement has placed the flops: the
# scan_en buffers in the clock strip, and the top's flops stitched into the
# eight block chains ahead of the tiles.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [$block findGroup clock_strip]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iso_tile"} continue
    regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    lappend tiles [list $index $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set tile0 [lindex $tiles 0]

proc pin_y {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $y
}

# SCAN ENABLE TREE
# A root buffer at the foot of the strip and one buffer in the middle of
# each group of four tiles, each driving its four scan_en pins and the next
# group's buffer. The nets are left alone by repair, whose buffers would
# be legalized out of the strip.
set enable_net [[$tile0 findITerm scan_en] getNet]
set strip_x [expr {[[$block getCoreArea] xMin] + 2916}]
set points [list [list scan_enable_root [expr {round($::env(TILE_Y) * $dbu)}] {}]]
for {set first 0} {$first < 16} {incr first 4} {
    set pins [lmap inst [lrange $tiles $first [expr {$first + 3}]] { $inst findITerm scan_en }]
    set y [expr {([pin_y [lindex $pins 0]] + [pin_y [lindex $pins end]]) / 2}]
    lappend points [list scan_enable_tiles_${first}_[expr {$first + 3}] $y $pins]
}
set net $enable_net
foreach point $points {
    lassign $point name y pins
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $strip_x [expr {int(round($y / 270.0)) * 270}]
    $buffer setPlacementStatus PLACED
    $strip addInst $buffer
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}
foreach point $points {
    set_dont_touch [get_cells [lindex $point 0]]
    set_dont_touch [get_nets [lindex $point 0]]
}
global_connect

# CHAINS
# Block chain i runs from scan_in[i] through a share of the top's flops to
# tile 0's scan_up_in[i], and from tile 0's scan_dn_out[i] through one more
# top flop, the one nearest scan_out[i], whose output also feeds that
# port's buffer. The shares are cut by x in the order of the scan_in ports,
# and each is walked from its port to the nearest next flop.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

proc location {inst} {
    $inst getLocation
}

proc port_location {name} {
    lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {flop} {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $output connect $net
    }
    return $net
}

set chains 8
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [port_location "scan_out\[$chain\]"]
    set best {}
    foreach flop $flops {
        if {$flop in $tails} continue
        set gap [distance $port [location $flop]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set tail $flop
        }
    }
    lappend tails $tail
}
set heads {}
foreach flop $flops {
    if {$flop ni $tails} {
        lappend heads [list $flop [lindex [location $flop] 0]]
    }
}
set heads [lmap entry [lsort -integer -index 1 $heads] { lindex $entry 0 }]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend order [list $chain [lindex [port_location "scan_in\[$chain\]"] 0]]
}
set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]

foreach chain $order {
    set slice [lsearch $order $chain]
    set first [expr {[llength $heads] * $slice / $chains}]
    set last [expr {[llength $heads] * ($slice + 1) / $chains - 1}]
    set share [lrange $heads $first $last]

    set up_pin [$tile0 findITerm "scan_up_in\[$chain\]"]
    set net [$up_pin getNet]
    $up_pin disconnect
    set here [port_location "scan_in\[$chain\]"]
    while {[llength $share]} {
        set best {}
        foreach flop $share {
            set gap [distance $here [location $flop]]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set next $flop
            }
        }
        [$next findITerm SI] connect $net
        set net [output_net $next]
        set here [location $next]
        set share [lsearch -all -inline -not -exact $share $next]
    }
    $up_pin connect $net

    set tail [lindex $tails $chain]
    set down_net [[$tile0 findITerm "scan_dn_out\[$chain\]"] getNet]
    set tail_net [output_net $tail]
    foreach iterm [$down_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tail_net
        }
    }
    [$tail findITerm SI] connect $down_net
}
utl::info FLW 981 "Stitched [llength $flops] top flops into $chains chains ahead of the tiles."
