# Timing and size after detailed placement, into the flow's reports folder.

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -format slack_only > $report
report_checks -path_delay min -corner fast -format slack_only >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_design_area

# Threshold mix, as a share of the cells that carry one.
set counts {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr counts $flavor
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
utl::info FLW 931 [format "Cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d." $total [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts R]]

# PLACEMENT AND SUPPLY CHECKS
# Continuous integration stops here on an illegal cell or macro, or on a
# supply pin left without a net.
check_placement -verbose

set open_supply {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supply]} {
    utl::error FLW 932 "[llength $open_supply] supply pins have no net, such as [lindex $open_supply 0]."
}
utl::info FLW 933 "Every supply pin is on a net."
