# Scan chains by location, after global placement. The scan flops are split
# into equal groups by x, one for each chain in the order of its pins along
# the edge. A chain runs through its group in bands across its width, from
# the edge of its input pin to the edge of its output pin, so that the first
# and last flops sit near the pins. Each chain port gets a buffer of its own,
# as every other edge pin has.
#
# SDFH has only QN, so each flop inverts the shifted bit. The chains, their
# lengths and inversion are written to scan_chains.txt in the results folder,
# the turned chains of tile 15 with them, and the flops in order to
# scan_chains_order.txt.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer at the pin, pulled into the core; detailed placement
# legalizes it.
proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CHAINS
# Each entry is {input output direction}; north chains shift from the south
# edge to the north edge, south chains the other way.
set chains {}
for {set i 0} {$i < 8} {incr i} {
    lappend chains [list "scan_up_in\[$i\]" "scan_up_out\[$i\]" north]
    lappend chains [list "scan_dn_in\[$i\]" "scan_dn_out\[$i\]" south]
}
set chains [lsort -integer -index 0 [lmap chain $chains {
    list [lindex [pin_center [$block findBTerm [lindex $chain 0]]] 0] {*}$chain
}]]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[inst_center $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
set chain_count [llength $chains]

# GROUPS AND ORDER
set ordered {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
    set last [expr {($k + 1) * $flop_count / $chain_count}]
    set group [lrange $flops $first [expr {$last - 1}]]
    set first $last
    lassign [lindex $chains $k] pin_x input output direction

    # Bands across the group, taken in the direction of the chain. Within a
    # band the flops run west or east in turn, starting from the side of the
    # input pin.
    set west [lindex $group 0 0]
    set east [lindex $group end 0]
    set eastward [expr {$pin_x - $west < $east - $pin_x}]
    set bands {}
    foreach flop $group {
        set y [lindex $flop 1]
        set band [expr {($y - [$core yMin]) / $band_height}]
        dict lappend bands $band $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set band_keys [lreverse $band_keys]
    }
    set order {}
    foreach band $band_keys {
        set row [lsort -integer -index 0 [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap flop $row { lindex $flop 2 }]
        set eastward [expr {!$eastward}]
    }
    lappend ordered [list $input $output $order]
}

# STITCHING
set summary [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $summary "# chain input output flops inverted tied_inputs"
set listing [open $::env(RESULTS_DIR)/scan_chains_order.txt w]
puts $listing "# chain position flop"

set ends {}
foreach chain $ordered {
    lassign $chain input output order
    set name [string map {scan_ "" _in "" \[ "" \] ""} $input]

    # Input port, buffer, first flop.
    set input_port [$block findBTerm $input]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_${name}_input"]
    set head [odb::dbNet_create $block "scan_${name}_head"]
    [$input_buffer findITerm A] connect [$input_port getNet]
    [$input_buffer findITerm Y] connect $head
    place_near $input_buffer {*}[pin_center $input_port]

    set previous $head
    set position 0
    foreach flop $order {
        incr position
        [$flop findITerm SI] connect $previous
        set out [$flop findITerm QN]
        set previous [$out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${name}_q$position"]
            $out connect $previous
        }
        puts $listing "$name $position [$flop getName]"
    }

    # Last flop, buffer, output port. The tie cell that held the port low
    # in the netlist goes.
    set output_port [$block findBTerm $output]
    set output_net [$output_port getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_${name}_output"]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $output_net
    place_near $output_buffer {*}[pin_center $output_port]

    # A south chain starts from scan_dn_in in every tile but tile 15, as in
    # tile 0.
    set length [llength $order]
    set condition [expr {[string match dn* $name] ? "tile_id=0" : ""}]
    puts $summary "$name $input $output $length [expr {$length % 2}] $condition"
    dict set ends $name [list [lindex $order 0] $head $previous $length]
    utl::info FLW 941 "Chain $name: $input to $output, $length flops."
}

# TURN AT THE NORTH END
# In tile 15 each south chain starts from the end of its own north chain
# instead of scan_dn_in, so that no scan path leaves the tile and comes back
# into it. Such a path would share the tile's clock tree, which no timing
# model of the tile can carry. Tile 15 is the only tile_id with all four
# bits high.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set decode [odb::dbInst_create $block [$db findMaster $::env(SCAN_TURN_DECODE)] scan_turn_decode]
foreach pin {A B C D} bit {0 1 2 3} {
    [$decode findITerm $pin] connect [[$block findBTerm "tile_id\[$bit\]"] getNet]
}
set turn [odb::dbNet_create $block scan_turn]
[$decode findITerm Y] connect $turn
place_near $decode $center_x [$core yMax]

set inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_TURN_INVERTER)] scan_turn_inverter]
set pass [odb::dbNet_create $block scan_pass]
[$inverter findITerm A] connect $turn
[$inverter findITerm Y] connect $pass
place_near $inverter $center_x [$core yMax]

set select_master [$db findMaster $::env(SCAN_TURN_SELECT)]
for {set i 0} {$i < 8} {incr i} {
    lassign [dict get $ends dn$i] first head
    lassign [dict get $ends up$i] up_first up_head tail up_length
    set select [odb::dbInst_create $block $select_master "scan_turn_$i"]
    set start [odb::dbNet_create $block "scan_dn${i}_start"]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $start
    [$select findITerm A1] connect $head
    [$select findITerm A2] connect $pass
    [$select findITerm B1] connect $tail
    [$select findITerm B2] connect $turn
    [$select findITerm Y] connect $start
    place_near $select {*}[inst_center $first]

    set length [expr {$up_length + [lindex [dict get $ends dn$i] 3]}]
    puts $summary "up${i}dn$i scan_up_in\[$i\] scan_dn_out\[$i\] $length [expr {$length % 2}] tile_id=15"
}
utl::info FLW 943 "Turned the eight south chains onto the north chains' ends when tile_id is 15."

close $summary
close $listing
global_connect
utl::info FLW 942 "Stitched $flop_count scan flops into $chain_count chains."
