source [file join [file dirname [info script]] clock_report.tcl]

# TOP REGISTER DELAY
# The top's registers must sit at the mean arrival of the tiles' flops: the
# tile pins' mean arrival and the middle of the tile's own tree, at each
# corner. The tile's tree and the top's chain slow down differently from FF
# to SS, so one count of delay buffers cannot meet both corners exactly.
# Buffers are added ahead of clock_top, one at a time, while each makes the
# larger of the two corners' distances smaller; one that makes it larger is
# taken out. TOP_CLOCK_OFFSET moves each corner's target by what this
# estimate was seen to miss against the flat block (config.mk).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set targets {}
foreach corner $::env(CORNERS) {
    lassign [clock_report::tile_tree $corner [clock_report::tile_slew]] tree_min tree_max
    set offset 0.0
    if {[info exists ::env(TOP_CLOCK_OFFSET)] && [dict exists $::env(TOP_CLOCK_OFFSET) $corner]} {
        set offset [dict get $::env(TOP_CLOCK_OFFSET) $corner]
    }
    dict set targets $corner [expr {[clock_report::mean_arrival [clock_report::tile_pins] $corner] \
        + ($tree_min + $tree_max) / 2 + $offset}]
}
set registers [clock_report::register_pins]

# The larger distance over the corners, and the distances, in ps; a
# negative distance is early.
proc top_register_error {registers targets} {
    set worst 0.0
    set errors {}
    dict for {corner target} $targets {
        set error [expr {[clock_report::mean_arrival $registers $corner] - $target}]
        lappend errors [format "%s %+.1f" $corner $error]
        set worst [expr {max($worst, abs($error))}]
    }
    return [list $worst [join $errors ", "]]
}

lassign [top_register_error $registers $targets] worst errors
lassign [[$block findInst clock_top] getLocation] root_x root_y
set delays {}
while {[llength $delays] < 16} {
    set x [expr {double($root_x) / $dbu - [llength $delays] - 1.0}]
    insert_buffer -net clock_top_tap_net -buffer_cell $::env(TOP_CLOCK_BUFFER) \
        -location [list $x [expr {double($root_y) / $dbu}]] \
        -buffer_name clock_top_delay -net_name clock_top_delay_net
    foreach iterm [[$block findNet clock_top_tap_net] getITerms] {
        if {[$iterm isInputSignal]} { set delay [$iterm getInst] }
    }
    estimate_parasitics -placement
    lassign [top_register_error $registers $targets] later later_errors
    if {$later >= $worst} {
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
    set worst $later
    set errors $later_errors
}
foreach name [concat clock_top_tap clock_top $delays] {
    set_dont_touch [get_cells $name]
}
utl::info FLW 972 "Top registers against the tiles' flops: $errors ps, after [llength $delays] delay buffers."

# PORT BUDGETS AND REPAIR
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose

clock_report::write $::env(REPORTS_DIR)/4_column_clock.rpt
