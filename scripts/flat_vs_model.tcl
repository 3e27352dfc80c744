set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set view $::env(VIEW)                     ;# model, then flat
set limit 10.0                            ;# ps between the two views

# DESIGN
# The model view has the tile's Liberty model under every tile instance,
# and writes its slacks to SLACKS. The flat view has the tile's netlist and
# parasitics there, and compares its slacks with those in SLACKS.
if {$view eq "model"} {
    foreach lef [concat $::env(LEFS) $::env(TILE_LEF)] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS) $::env(TILE_LIB)] {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(TOP_SPEF)
    set tile_names {}
    foreach instance [get_cells -filter "ref_name == $::env(TILE)" *] {
        dict set tile_names [get_full_name $instance] [get_full_name $instance]
    }
    set tiles [lsort -dictionary [dict keys $tile_names]]
} else {
    source [file join [file dirname [info script]] read_flat.tcl]
}
if {![llength $tiles]} {
    error "no instance of $::env(TILE) in $::env(TOP)"
}

# CONSTRAINTS
# The mode that SDC_MODE names, with the clock tree built. The port budgets
# count from a register at the mean clock arrival, which the constraints
# pick from the registers that the design shows: the top's alone on the
# model, every tile flop too when flat. Both views must time the same
# budgets, so the flat view reads the constraints as the model view
# resolved them, the reference register included, as the block's hand-off
# constraints give them.
set resolved $::env(SLACKS).sdc
set ::clock_tree_built 1
if {$view eq "model"} {
    read_sdc $::env(SDC)
    write_sdc $resolved
} else {
    read_sdc $resolved
}
set_propagated_clock [all_clocks]

# SLACKS
# The worst setup and hold slack through each tile pin but the clock's.
set slacks {}
foreach tile $tiles {
    set instance [sta::find_instance $tile]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] ni {input output} || [llength [get_property $pin clocks]]} {
            continue
        }
        set key [dict get $tile_names $tile]/[get_property $pin name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        dict set slacks $key [list $setup $hold]
    }
    $pins finish
}

if {$view eq "model"} {
    set sink [open $::env(SLACKS) w]
    dict for {key pair} $slacks {
        puts $sink "$key\t[join $pair \t]"
    }
    close $sink
    puts "model at $corner in $mode mode: [dict size $slacks] tile pins of [llength $tiles] tiles written to $::env(SLACKS)"
    exit 0
}

# COMPARISON
set source [open $::env(SLACKS)]
set model {}
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] key setup hold
    dict set model $key [list $setup $hold]
}
close $source

proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e29}
}

set misses {}
puts "flat against model at $corner in $mode mode, slacks in ps, limit $limit"
foreach tile $tiles {
    set name [dict get $tile_names $tile]
    set compared 0
    set untimed 0
    set worst {0.0 0.0}
    set worst_pin {- -}
    dict for {key pair} $slacks {
        if {[string first $name/ $key] != 0} {
            continue
        }
        if {![dict exists $model $key]} {
            lappend misses "$key has no slack in the model's run"
            continue
        }
        foreach side {0 1} flat [lrange $pair 0 1] reference [dict get $model $key] {
            if {![timed $flat] && ![timed $reference]} {
                incr untimed
                continue
            }
            if {![timed $flat] || ![timed $reference]} {
                lappend misses "$key [lindex {setup hold} $side] is timed in one view only ($flat against $reference)"
                continue
            }
            incr compared
            set difference [expr {$flat - $reference}]
            if {abs($difference) > abs([lindex $worst $side])} {
                lset worst $side $difference
                lset worst_pin $side [lindex [split $key /] end]
            }
            if {abs($difference) > $limit} {
                lappend misses [format "%s %s flat %.1f, model %.1f" $key [lindex {setup hold} $side] $flat $reference]
            }
        }
    }
    set ok [expr {$compared > 0 && abs([lindex $worst 0]) <= $limit && abs([lindex $worst 1]) <= $limit}]
    puts [format "%s %s: %d slacks compared, %d untimed, worst setup difference %+.1f (%s), hold %+.1f (%s)" \
        [expr {$ok ? "ok  " : "MISS"}] $name $compared $untimed \
        [lindex $worst 0] [lindex $worst_pin 0] [lindex $worst 1] [lindex $worst_pin 1]]
    if {!$compared} {
        lappend misses "$name has no timed pin"
    }
}

foreach miss [lrange $misses 0 19] {
    puts "  $miss"
}
if {[llength $misses]} {
    puts "FLAT TIMING FAIL at $corner in $mode mode: [llength $misses] misses"
    exit 1
}
puts "FLAT TIMING PASS at $corner in $mode mode"
