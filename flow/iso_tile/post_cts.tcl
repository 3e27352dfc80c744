source $::env(TILE_HOOKS)/report_clock.tcl
estimate_parasitics -placement
report_clock_insertion tree

# ROOT DELAY
# Where the tree alone is shorter than the tile's aim, buffers go between
# the clk pin and the root, one at a time, until the mean insertion at the
# slow corner is within half a buffer of it. They are kept from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set location [list [expr {double([[$block getCoreArea] xMin]) / $dbu + 0.5}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]

set insertion [mean [clock_insertion slow]]
set step 15.0
set added 0
while {$insertion + $step / 2 < $::env(CLOCK_INSERTION_AIM) && $added < $::env(CLOCK_ROOT_DELAY_MAX)} {
    set delay_cell [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $::env(CLOCK_ROOT_DELAY_CELL) \
        -location $location -buffer_name clock_root_delay -net_name clock_root]
    set_dont_touch $delay_cell
    incr added
    estimate_parasitics -placement
    set before $insertion
    set insertion [mean [clock_insertion slow]]
    set step [expr {$insertion - $before}]
}
utl::info FLW 953 [format "Root delay: %d cells, mean insertion %.1f ps at the slow corner." $added $insertion]

# PORT BUDGETS
# The port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

# SPARE CELLS
# Detailed placement makes room around the groups.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold padding may take the library's hold buffers, which the platform bars
# with every other weak cell. HB4 gives 1.6 times the delay of a BUFx2 for
# its area at FF, so the hop inputs' padding takes fewer cells and less area.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_insertion cts
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -scene slow -format slack_only > $report
report_checks -path_delay min -scene fast -format slack_only >> $report
report_tns >> $report
report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded >> $report
report_design_area
