# Clock insertion from the tile's clk pin to every scan flop: the mean of
# the early and late arrival, as sign-off takes it. The window of
# CLOCK_INSERTION_MIN to CLOCK_INSERTION_MAX holds at the slow corner.

proc clock_insertion {scene} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        utl::error FLW 951 "No scan flop has a clock arrival at the $scene corner."
    }
    return [lsort -real $times]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_clock_insertion {stage} {
    set report [open $::env(REPORTS_DIR)/clock_insertion_$stage.rpt w]
    foreach scene {slow fast} {
        set times [clock_insertion $scene]
        set low [lindex $times 0]
        set high [lindex $times end]
        set line [format "%s: %d flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
            $scene [llength $times] $low $high [mean $times] [expr {$high - $low}]]
        if {$scene eq "slow"} {
            set outside 0
            foreach time $times {
                if {$time < $::env(CLOCK_INSERTION_MIN) || $time > $::env(CLOCK_INSERTION_MAX)} {
                    incr outside
                }
            }
            append line [format ", %d outside %s to %s ps" $outside \
                $::env(CLOCK_INSERTION_MIN) $::env(CLOCK_INSERTION_MAX)]
        }
        puts $report $line
        utl::info FLW 952 "Clock at $stage, $line."
    }
    close $report
}
