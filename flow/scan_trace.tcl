# Scan chains as the finished layout holds them. Each chain is traced from
# its input port through buffers, inverters and scan flops (SI to QN) to
# its output port, and scan_chains.txt and scan_chains_order.txt in the
# results folder are written again from what was found, so that the shift
# simulation reads the routed netlist's order and inversion.

set block [ord::get_db_block]

# The next scan input or scan output port behind a net, through buffers
# and inverters, with the inversions on the way. Functional loads of the
# same net are passed over.
proc next_in_chain {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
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
puts $summary "# chain input output flops inverted"
set listing [open $::env(RESULTS_DIR)/scan_chains_order.txt w]
puts $listing "# chain position flop"

set total 0
foreach direction {up dn} {
    for {set i 0} {$i < 8} {incr i} {
        set name $direction$i
        set input "scan_${direction}_in\[$i\]"
        set output "scan_${direction}_out\[$i\]"
        set net [[$block findBTerm $input] getNet]
        set inversions 0
        set length 0
        while {1} {
            lassign [next_in_chain $net] kind object path_inversions
            incr inversions $path_inversions
            if {$kind eq "port"} {
                if {$object ne $output} {
                    utl::error FLW 972 "Chain $name from $input ends at $object."
                }
                break
            }
            incr length
            incr inversions
            puts $listing "$name $length [$object getName]"
            set net [[$object findITerm QN] getNet]
        }
        puts $summary "$name $input $output $length [expr {$inversions % 2}]"
        incr total $length
    }
}
close $summary
close $listing

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$total != $flops} {
    utl::error FLW 973 "The chains hold $total of the $flops scan flops."
}
utl::info FLW 974 "Traced 16 scan chains through all $flops scan flops."
