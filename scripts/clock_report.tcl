# LIMITS
# The window and the insertion limit are figures at SS. At FF only the
# skews are judged, and the rest is printed for reference.
set corner $::env(CORNER)
set judged [expr {$corner eq "SS"}]
set insertion_max 595.0
set window {150.0 190.0}
set tile_skew_max 80.0
set block_skew_max 100.0
set misses 0

proc verdict {ok text} {
    upvar misses misses
    if {!$ok} {
        incr misses
    }
    puts [format "%s %s" [expr {$ok ? "ok  " : "MISS"}] $text]
}

# DESIGN
source [file join [file dirname [info script]] read_flat.tcl]

# CLOCK
# The port is driven as the constraints assume, and arrivals count from
# the port itself, so the driver's own delay is left out.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_propagated_clock [all_clocks]
set root [get_property [sta::find_pin clk] arrival_max_rise]

# ARRIVALS
foreach tile $tiles {
    dict set pin_arrival $tile [get_property [sta::find_pin $tile/clk] arrival_max_rise]
    dict set flops $tile {}
}
dict set flops top {}
# Spare flops have their clock pins tied low until an ECO joins one. Flops
# that match a pattern of REPORT_FLOPS, such as those of an ECO, are also
# listed by name.
set named {}
set patterns [expr {[info exists ::env(REPORT_FLOPS)] ? $::env(REPORT_FLOPS) : {}}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set path [split [get_full_name $pin] /]
    if {[string match spare_g* [lindex $path end-1]]} continue
    set owner [lindex $path 0]
    if {![dict exists $tile_names $owner]} {
        set owner top
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - $root}]
    dict lappend flops $owner $arrival
    set flop [join [lrange $path [expr {$owner eq "top" ? 0 : 1}] end-1] /]
    foreach pattern $patterns {
        if {[string match $pattern $flop]} {
            dict lappend named $flop [list $owner $arrival]
        }
    }
}
foreach pattern $patterns {
    if {![llength [lsearch -all -inline -glob [dict keys $named] $pattern]]} {
        verdict 0 "no flop matches $pattern"
    }
}

# TILES
puts "clock report at $corner, [llength $tiles] tiles, arrivals in ps from the block clock pin"
set all_arrivals [dict get $flops top]
foreach tile $tiles {
    set arrivals [lsort -real [dict get $flops $tile]]
    if {![llength $arrivals]} {
        verdict 0 "[dict get $tile_names $tile] has no flops"
        continue
    }
    lappend all_arrivals {*}$arrivals
    set pin [expr {[dict get $pin_arrival $tile] - $root}]
    set low [expr {[lindex $arrivals 0] - $pin}]
    set high [expr {[lindex $arrivals end] - $pin}]
    set skew [expr {$high - $low}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $pin}]
    set text [format "%s: %d flops, pin %.1f, pin to flop %.1f to %.1f (%s), mean %.1f, skew %.1f (at most %.0f)" \
        [dict get $tile_names $tile] [llength $arrivals] $pin $low $high \
        [expr {$judged ? "within [join $window { to }]" : "SS window not judged"}] $mean $skew $tile_skew_max]
    verdict [expr {$skew <= $tile_skew_max && (!$judged || ($low >= [lindex $window 0] && $high <= [lindex $window 1]))}] $text
}

# NAMED FLOPS
foreach flop [lsort [dict keys $named]] {
    set offsets {}
    foreach entry [dict get $named $flop] {
        lassign $entry owner arrival
        set pin [expr {$owner eq "top" ? 0.0 : [dict get $pin_arrival $owner] - $root}]
        lappend offsets [expr {$arrival - $pin}]
    }
    set offsets [lsort -real $offsets]
    puts [format "info %s in %d tiles: %.1f to %.1f from the tile pin" $flop [llength $offsets] \
        [lindex $offsets 0] [lindex $offsets end]]
}

# BLOCK
set top_arrivals [lsort -real [dict get $flops top]]
set all_arrivals [lsort -real $all_arrivals]
# The top's registers should sit at the mean arrival of the block's
# registers, from which the port budgets count; the distance is printed,
# since the specification gives it no limit.
if {[llength $top_arrivals]} {
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set block_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
    puts [format "info top's own %d flops: %.1f to %.1f, mean %.1f, %+.1f from the block's mean of %.1f" \
        [llength $top_arrivals] [lindex $top_arrivals 0] [lindex $top_arrivals end] $top_mean \
        [expr {$top_mean - $block_mean}] $block_mean]
}
set insertion [lindex $all_arrivals end]
set skew [expr {$insertion - [lindex $all_arrivals 0]}]
verdict [expr {!$judged || $insertion <= $insertion_max}] [format "block insertion %.1f to %.1f over %d flops (%s)" \
    [lindex $all_arrivals 0] $insertion [llength $all_arrivals] \
    [expr {$judged ? "at most [format %.0f $insertion_max]" : "SS limit not judged"}]]
verdict [expr {$skew <= $block_skew_max}] [format "block skew %.1f (at most %.0f)" $skew $block_skew_max]

if {$misses} {
    puts "CLOCK REPORT FAIL at $corner: $misses misses"
    exit 1
}
puts "CLOCK REPORT PASS at $corner"
