source [file join [file dirname [info script]] read_level.tcl]

# CONSTRAINTS
# The file is read in the units of the kit's Liberty, as a timer outside
# this project would read it.
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "sdc: read failed: $message"
    exit 1
}
foreach clock [get_clocks *] {
    puts "sdc: clock [get_name $clock] period [get_property $clock period]"
}

# GAPS
# check_setup runs every check (unclocked registers, ports without a delay,
# unconstrained endpoints, loops, clocks on several paths). Each line of its
# report is passed on for the log's reader to judge.
set report $::env(REPORT)
check_setup -verbose > $report
set source [open $report]
set findings [string trim [read $source]]
close $source
foreach line [split $findings \n] {
    if {$line ne ""} {
        puts "sdc: check_setup: $line"
    }
}
puts "sdc: check_setup done"
