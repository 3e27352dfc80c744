# Column clock tree in the clock strip, built before the tool's own tree:
# a trunk to the column's midpoint, then four levels of branches that halve
# the tiles down to one buffer for each pair, so that every tile pin sees
# the same wire length and the same buffers.

namespace eval column_clock {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable strip [$block findGroup clock_strip]
    variable buffer_master [[ord::get_db] findMaster $::env(COLUMN_CLOCK_BUFFER)]
    variable cells {}
}
set block $column_clock::block
set dbu $column_clock::dbu
set chain_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
if {$column_clock::buffer_master eq "NULL" || $chain_master eq "NULL"} {
    utl::error FLW 961 "Clock buffer cells $::env(COLUMN_CLOCK_BUFFER) or $::env(TOP_CLOCK_BUFFER) not found."
}

# TILE CLOCK PINS
# Sorted south to north, each as {index iterm y}.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iso_tile"} continue
    regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend tiles [list $index $iterm [expr {double($y) / $dbu}]]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 16} {
    utl::error FLW 962 "Found [llength $tiles] tile clock pins, not 16."
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y

# Each level of the tree has its own column of the strip's rows, the trunk
# at the west side and the pairs' buffers at the east, so that the wide
# wires of the levels run side by side on M7. With the branches sharing one
# column, the router pushed 51 um of one of them down to M5.
set column_clock::x0 [expr {double([[$block getCoreArea] xMin]) / $dbu + 0.756}]
set column_clock::x_step 0.972

# BUFFERS AND WIRES
# The kit allows only widths of 0.032, 0.16, 0.288 um and wider on M6 and
# M7, so the double-width rule takes 0.16 um, the first legal width above
# double, and the spacing that the kit asks of wide wires.
create_ndr -name column_clock -width {M6:M7 0.16} -spacing {M6:M7 0.072}

# A buffer at x, y (um) on input_net, driving a new net named after it.
# A net that shares its driver's name is left unannotated by the sign-off
# extraction, so the names differ.
proc column_clock::add_buffer {name master input_net x y {in_strip 1}} {
    variable block
    variable dbu
    variable strip
    variable cells
    set inst [odb::dbInst_create $block $master $name]
    set row_y [expr {int(round($y * $dbu / 270.0)) * 270}]
    $inst setLocation [expr {int(round($x * $dbu / 54.0)) * 54}] $row_y
    $inst setPlacementStatus PLACED
    if {$in_strip} {
        $strip addInst $inst
    }
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $name
    return $net
}

# A vertical wire from y0 to y1, cut by evenly spaced repeaters so that no
# piece is longer than COLUMN_CLOCK_REPEAT; returns the net at y1.
proc column_clock::add_wire {name net x y0 y1} {
    variable buffer_master
    set pieces [expr {max(1, int(ceil(abs($y1 - $y0) / $::env(COLUMN_CLOCK_REPEAT) - 1e-6)))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
        set net [add_buffer ${name}_repeat_$piece $buffer_master $net $x $y]
    }
    return $net
}

# One branch point: the wire from the parent's point, a buffer at the
# middle of this group's pins, then both halves. A pair's buffer drives
# its two pins directly. Level 1 is the point at the column's middle.
proc column_clock::add_branch {tiles net y0 level} {
    variable buffer_master
    variable x0
    variable x_step
    set first [lindex $tiles 0 0]
    set last [lindex $tiles end 0]
    set y [expr {([lindex $tiles 0 2] + [lindex $tiles end 2]) / 2}]
    set x [expr {$x0 + $level * $x_step}]
    set name clock_tiles_${first}_$last
    if {$level == 1} {
        set net [add_wire clock_trunk $net $x0 $y0 $y]
    } else {
        set net [add_wire $name $net $x $y0 $y]
    }
    set net [add_buffer $name $buffer_master $net $x $y]
    if {[llength $tiles] == 2} {
        foreach tile $tiles {
            set iterm [lindex $tile 1]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    set half [expr {[llength $tiles] / 2}]
    add_branch [lrange $tiles 0 [expr {$half - 1}]] $net $y [expr {$level + 1}]
    add_branch [lrange $tiles $half end] $net $y [expr {$level + 1}]
}

# ROOT AND TRUNK
set root_y [expr {double($port_y) / $dbu + 0.5}]
set root_net [column_clock::add_buffer clock_root $column_clock::buffer_master $port_net \
    $column_clock::x0 $root_y 0]
column_clock::add_branch $tiles $root_net $root_y 1

# TOP REGISTERS
# A tap on tile 0's leaf, beside tile 0's pin, starts the chain to the
# band's middle. Its last buffer drives net clock_top_net, the only net that
# clock_tree_synthesis gets; the chain is lengthened after the tree until
# the registers sit a tile's internal delay behind the tile pins.
set leaf_net [[lindex $tiles 0 1] getNet]
set tap_y [lindex $tiles 0 2]
set tap_x [expr {$column_clock::x0 + 4 * $column_clock::x_step}]
set tap_net [column_clock::add_buffer clock_top_tap $chain_master $leaf_net $tap_x $tap_y]
set core [$block getCoreArea]
set band_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y [expr {$::env(TILE_Y) / 2}]
set top_net [column_clock::add_buffer clock_top $chain_master $tap_net $band_x $band_y 0]

set registers 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_root"} continue
    if {![[$inst getMaster] isSequential]} {
        utl::error FLW 963 "Clock port drives [$inst getName], which is not a register."
    }
    $iterm disconnect
    $iterm connect $top_net
    incr registers
}

# RULES AND PROTECTION
# The trunk, branches and leaves keep the wide rule and stay as built;
# only the chain ahead of clock_top is still to be sized.
set tree_size 0
foreach name $column_clock::cells {
    if {$name in {clock_top_tap clock_top}} continue
    assign_ndr -ndr column_clock -net ${name}_net
    set_dont_touch [get_nets ${name}_net]
    set_dont_touch [get_cells $name]
    incr tree_size
}
global_connect
utl::info FLW 964 [format "Column clock tree: %d buffers, trunk at x %.3f um, %d top registers on clock_top_net." \
    $tree_size $column_clock::x0 $registers]
