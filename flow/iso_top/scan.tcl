# Scan at the top, once global placement has placed the flops: the
# scan_en buffers in the clock strip, and the top's flops stitched into the
# eight block chains behind the tiles.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [$block findGroup clock_strip]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)]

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
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}
foreach point $points {
    set_dont_touch [get_cells [lindex $point 0]]
    set_dont_touch [get_nets [lindex $point 0]_net]
}
global_connect

# CHAINS
# Block chain i runs from scan_in[i] up and down the column of tiles, then
# from tile 0's scan_dn_out[i] through a share of the top's flops and an
# AND gate with scan_en to the buffer of scan_out[i], so that scan_out is
# low in functional operation instead of showing the last flop, which may
# hold no reset value. The top's flops follow the tiles rather than lead
# them, so that tile 0's scan inputs stay on the ports' nets as in the RTL,
# which the equivalence check compares; scan_out is the one output that the
# chains rewire. The shares are cut by x in the order of the scan_out
# ports, and each is walked from tile 0's pin to the nearest next flop.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst [lindex [$inst getLocation] 0]]
    }
}
set flops [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]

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
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
    lappend order [list $chain $x]
}
set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]

foreach chain $order {
    set slice [lsearch $order $chain]
    set first [expr {[llength $flops] * $slice / $chains}]
    set last [expr {[llength $flops] * ($slice + 1) / $chains - 1}]
    set share [lrange $flops $first $last]

    set down_pin [$tile0 findITerm "scan_dn_out\[$chain\]"]
    set net [$down_pin getNet]
    set port_buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend port_buffers $iterm
            $iterm disconnect
        }
    }
    lassign [$down_pin getAvgXY] found x y
    set here [list $x $y]
    while {[llength $share]} {
        set best {}
        foreach flop $share {
            set gap [distance $here [$flop getLocation]]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set next $flop
            }
        }
        [$next findITerm SI] connect $net
        set net [output_net $next]
        set here [$next getLocation]
        set share [lsearch -all -inline -not -exact $share $next]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    lassign [[[lindex $port_buffers 0] getInst] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    set net [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
    [$gate findITerm Y] connect $net
    foreach iterm $port_buffers {
        $iterm connect $net
    }
}
global_connect
utl::info FLW 981 "Stitched [llength $flops] top flops into $chains chains behind the tiles, each ending on an AND gate with scan_en."
