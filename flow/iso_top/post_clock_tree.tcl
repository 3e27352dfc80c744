source [file join [file dirname [info script]] clock_report.tcl]

# TOP REGISTER DELAY
# The top's registers must sit at the mean arrival of the tiles' flops at
# the slow corner: the tile pins' mean arrival and the middle of the tile's
# own tree. Buffers are added ahead of clock_top, one at a time, while each
# brings the registers closer to that; one that overshoots further than it
# helps is taken out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]
lassign [clock_report::tile_tree $slow [clock_report::tile_slew]] tree_min tree_max
set target [expr {[clock_report::mean_arrival [clock_report::tile_pins] $slow] + ($tree_min + $tree_max) / 2}]
set registers [clock_report::register_pins]
set mean [clock_report::mean_arrival $registers $slow]
lassign [[$block findInst clock_top] getLocation] root_x root_y
set delays {}
while {$mean < $target && [llength $delays] < 16} {
    set x [expr {double($root_x) / $dbu - [llength $delays] - 1.0}]
    insert_buffer -net clock_top_tap_net -buffer_cell $::env(TOP_CLOCK_BUFFER) \
        -location [list $x [expr {double($root_y) / $dbu}]] \
        -buffer_name clock_top_delay -net_name clock_top_delay_net
    foreach iterm [[$block findNet clock_top_tap_net] getITerms] {
        if {[$iterm isInputSignal]} { set delay [$iterm getInst] }
    }
    estimate_parasitics -placement
    set later [clock_report::mean_arrival $registers $slow]
    if {$later - $target > $target - $mean} {
        set output [[$delay findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect [$block findNet clock_top_tap_net]
            }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
    }
    lappend delays [$delay getName]
    set mean $later
}
foreach name [concat clock_top_tap clock_top $delays] {
    set_dont_touch [get_cells $name]
}
utl::info FLW 972 [format "Top registers at %.1f ps against %.1f ps at %s, after %d delay buffers." \
    $mean $target $slow [llength $delays]]

# PORT BUDGETS AND REPAIR
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose

clock_report::write $::env(REPORTS_DIR)/4_column_clock.rpt
