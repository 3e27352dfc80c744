# The final report reads the extracted parasitics once, for the first
# corner only, which left hold at the fast corner some picoseconds off
# sign-off's. Each corner reads them here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(TILE_HOOKS)/report_clock.tcl
report_clock_insertion final

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -format slack_only > $report
report_checks -path_delay min -corner fast -format slack_only >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_design_area

# THRESHOLD MIX
set counts {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
        dict incr counts $flavor
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
utl::info FLW 981 [format "Cells %d, fill and taps aside: LVT %d, SLVT %d (%.1f%%), RVT %d." $total \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts R]]

source $::env(PROJECT_DIR)/flow/scan_trace.tcl
