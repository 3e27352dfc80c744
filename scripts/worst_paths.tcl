# INPUTS
foreach name {LEFS LIBS NETLIST SPEF SDC SDC_MODE TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "WORST PATHS FAIL: $name is not given"
        exit 1
    }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        puts "WORST PATHS FAIL: $file cannot be read"
        exit 1
    }
}
set paths_per_group [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]

# DESIGN
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# CONSTRAINTS
# As in sign-off: the port budgets count from the propagated mean arrival,
# and every real clock is propagated after the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# GROUPS
# Each register's data pin goes to the first group whose pattern matches the
# register's name. The window stage is split by its two halves: the held_*
# registers end the wrapped differences, window and range tests, and the
# entry_out_* registers end the squares, radius compares and cone sum. The
# lane registers are fed by the south-edge pins alone, so they are left to
# the port paths below.
set groups {
    sort16        {u_sort16/*}
    sort4         {u_sort4/*}
    stage_first   {u_window_chain/g_stage*/held_*}
    stage_second  {u_window_chain/g_stage*/entry_out_*}
    stage_stream  {u_window_chain/g_stage*/stream_out_*}
    injector      {u_window_chain/*}
    merge         {u_merge/*}
    exchange      {u_exchange/*}
    capture       {u_capture/*}
    decide        {u_decide/*}
    config        {u_config/*}
    result_chain  {u_result_chain/*}
}
set port_fed {u_lane/*}
set misses 0
set ends {}
set unsorted {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_g* [lindex [split $register /] end]]} {
        continue
    }
    set found [string match $port_fed $register]
    foreach {group pattern} $groups {
        if {!$found && [string match $pattern $register]} {
            dict lappend ends $group $pin
            set found 1
        }
    }
    if {!$found} {
        lappend unsorted $register
    }
}
if {[llength $unsorted]} {
    incr misses
    puts "MISS [llength $unsorted] registers in no group, such as [lindex $unsorted 0]"
}

# Clock gate enables end paths from registers too.
dict set ends gate_enable [get_pins -hierarchical */ENA]

# PATHS
proc report_paths {group found} {
    foreach path $found {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] pin]
        set end [get_property [lindex $points end] pin]
        set start_cell [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}]

        # Every cell that the data passes after the launching register.
        set cells 0
        set buffers 0
        foreach point [lrange $points 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                || [get_cells -of_objects $pin] eq $start_cell} {
                continue
            }
            incr cells
            if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr buffers
            }
        }
        set from [expr {$start_cell eq "" ? [get_full_name $start] : [get_full_name $start_cell]}]
        set to [expr {[get_property $end is_port] ? [get_full_name $end] : [get_full_name [get_cells -of_objects $end]]}]
        puts [format "%-13s %+8.1f %6d %8d  %s -> %s" $group [get_property $path slack] $cells $buffers $from $to]
    }
}

set starts [all_registers -edge_triggered -clock_pins]
puts "worst setup paths of $::env(TOP) from its registers, mode $::env(SDC_MODE), slack in ps"
puts [format "%-13s %8s %6s %8s  %s" group slack cells buffers "start -> end"]
foreach group [concat [dict keys $groups] gate_enable] {
    if {![dict exists $ends $group] || ![llength [dict get $ends $group]]} {
        incr misses
        puts "MISS $group has no endpoint"
        continue
    }
    set found [find_timing_paths -path_delay max -from $starts -to [dict get $ends $group] \
        -group_path_count $paths_per_group -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
        incr misses
        puts "MISS $group has no timed path from a register"
        continue
    }
    report_paths $group $found
}

# The port paths for comparison, which the hop budgets bound.
report_paths from_port [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1 -sort_by_slack]
report_paths to_port [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1 -sort_by_slack]

if {$misses} {
    puts "WORST PATHS FAIL: $misses misses"
    exit 1
}
puts "WORST PATHS PASS"
