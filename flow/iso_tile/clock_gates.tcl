# Clock gates split by location. A gate of the RTL can clock a unit that
# spans the whole tile (a sorter stage holds 420 flops in a band across
# its width), and a tree behind one gate then needs a long trunk after it.
# Each gate with more than CLOCK_GATE_SINKS flops, or with flops more than
# CLOCK_GATE_SPAN um apart in x, is split into copies that share its clock,
# enable and test enable, each clocking a group of neighbouring flops and
# placed amid them.
#
# Every gate also becomes CLOCK_GATE_CELL, a gate strong enough to drive
# its group without a buffer, of the tree's threshold. The RTL's RVT ICGx1
# takes 55 to 95 ps at the slow corner on 6 to 12 fF, against 30 to 40
# for an ICGx4.

set db [ord::get_db]
set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_SINKS)
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne $gate} {
                lappend sinks [list {*}[center [$iterm getInst]] $iterm]
            }
        }
    }
    $gate swapMaster $gate_master
    set count [llength $sinks]
    set sinks [lsort -integer -index 0 $sinks]

    # Runs of flops at most CLOCK_GATE_SPAN wide in x, each cut into groups
    # of equal size. The first group stays with the gate itself.
    set runs {}
    set run {}
    foreach sink $sinks {
        if {[llength $run] && [lindex $sink 0] - [lindex $run 0 0] > $span_limit} {
            lappend runs $run
            set run {}
        }
        lappend run $sink
    }
    lappend runs $run
    set member_lists {}
    foreach run $runs {
        set size [llength $run]
        set parts [expr {($size + $limit - 1) / $limit}]
        for {set part 0} {$part < $parts} {incr part} {
            lappend member_lists [lrange $run [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]]
        }
    }
    set groups [llength $member_lists]
    if {$groups == 1} continue

    set group -1
    foreach members $member_lists {
        incr group
        set x [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
        if {$group == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$group"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$group"]
            [$copy findITerm GCLK] connect $net
            foreach sink $members {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    utl::info FLW 961 "Clock gate [$gate getName]: $count flops in $groups groups."
}
global_connect
detailed_placement
utl::info FLW 962 "Split clock gates: $copies copies added."
