source [file join [file dirname [info script]] read_level.tcl]

# UNITS
# The sign-off command writes the constraints that it applied in ns and fF
# and states no unit in the file. They are read in those units and written
# again in the kit's Liberty units, which the file then declares, so that
# any timer reads the same numbers.
set_cmd_units -time $::env(SOURCE_TIME_UNIT) -capacitance $::env(SOURCE_CAP_UNIT)
read_sdc $::env(SOURCE_SDC)
set_cmd_units -time ps -capacitance fF

set written $::env(SDC).written
write_sdc -no_timestamp -digits 3 $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

# HEADER
# The timer's comment lines name the tool and libraries of this machine,
# so they are dropped.
set sink [open $::env(SDC) w]
puts $sink "set sdc_version 2.1"
puts $sink "set_units -time ps -capacitance fF"
foreach line $lines {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    puts $sink $line
}
close $sink
foreach clock [get_clocks *] {
    puts "sdc: clock [get_name $clock] period [get_property $clock period]"
}
