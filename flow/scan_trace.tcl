# Scan chains as the finished layout holds them. Each chain is traced from
# its input port through buffers, inverters and scan flops (SI to QN) to
# its output port, and scan_chains.txt and scan_chains_order.txt in the
# results folder are written again from what was found, so that the shift
# simulation reads the routed netlist's order and inversion.

set block [ord::get_db_block]

# The next scan input or scan output port behind a net, through buffers
# and inverters, with the inversions on the way. Functional loads of the
# same net are passed over. A turn select passes A1 in the tiles below the
# north end and B1 in tile 15, where scan_up_out is left open.
proc next_in_chain {net turned} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {$turned && [string match scan_up_out* [$bterm getName]]} continue
            if {[string match scan_*_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^scan_turn_\d+$} [$inst getName]]} {
                if {$pin eq [expr {$turned ? "B1" : "A1"}]} {
                    lappend queue [list [[$inst findITerm Y] getNet] $inversions]
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 971 "Net [$net getName] reaches [llength $found] scan inputs or ports, not one."
    }
    return [lindex $found 0]
}

set summary [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $summary "# chain input output flops inverted tied_inputs"
set listing [open $::env(RESULTS_DIR)/scan_chains_order.txt w]
puts $listing "# chain position flop"

# Each chain as an entry {name input output turned tied_inputs}: the sixteen
# chains of the tiles below the north end, then tile 15's turned chains.
set chains {}
foreach direction {up dn} {
    for {set i 0} {$i < 8} {incr i} {
        set condition [expr {$direction eq "dn" ? "tile_id=0" : ""}]
        lappend chains [list $direction$i "scan_${direction}_in\[$i\]" "scan_${direction}_out\[$i\]" 0 $condition]
    }
}
for {set i 0} {$i < 8} {incr i} {
    lappend chains [list up${i}dn$i "scan_up_in\[$i\]" "scan_dn_out\[$i\]" 1 tile_id=15]
}

set total 0
foreach chain $chains {
    lassign $chain name input output turned condition
    set net [[$block findBTerm $input] getNet]
    set inversions 0
    set length 0
    while {1} {
        lassign [next_in_chain $net $turned] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {$object ne $output} {
                utl::error FLW 972 "Chain $name from $input ends at $object."
            }
            break
        }
        incr length
        incr inversions
        if {!$turned} {
            puts $listing "$name $length [$object getName]"
        }
        set net [[$object findITerm QN] getNet]
    }
    puts $summary [string trim "$name $input $output $length [expr {$inversions % 2}] $condition"]
    if {!$turned} {
        incr total $length
    }
}
close $summary
close $listing

# Spare flops stay out of the chains until an ECO joins one.
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_g* [$inst getName]]} {
            incr spares
        } else {
            incr flops
        }
    }
}
if {$total != $flops} {
    utl::error FLW 973 "The chains hold $total of the $flops scan flops."
}
utl::info FLW 974 "Traced 16 scan chains through all $flops scan flops, and the 8 chains turned in tile 15; $spares spare flops unscanned."
