# INPUTS
foreach name {LEFS SLOW_LIBS FAST_LIBS DEF SPEF SDC CANDIDATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ECO CANDIDATES FAIL: $name is not given"
        exit 1
    }
}
foreach file [concat $::env(LEFS) $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(DEF) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        puts "ECO CANDIDATES FAIL: $file cannot be read"
        exit 1
    }
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set reach [setting SPARE_REACH 20.0]             ;# um in x plus y from a group's centre
set setup_margin [setting SETUP_MARGIN 150.0]    ;# ps at SS
set hold_margin [setting HOLD_MARGIN 20.0]       ;# ps at FF
set cone_min [setting CONE_MIN 3]
set cone_max [setting CONE_MAX 5]
set listed [setting LISTED 20]

# DESIGN
define_corners slow fast
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_def $::env(DEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# CONSTRAINTS
# The functional mode as sign-off times it, with propagated clocks.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of {master} {
    regsub {x[0-9p]+[a-z0-9]*_ASAP7_75t_[A-Z]+$} [$master getName] "" family
    return [string tolower $family]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    global dbu
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

proc signal_pins {master} {
    lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        $mterm getName
    }]
}

# SPARE GROUPS
# A spare is free while every input is on its group's tie-low net; one
# that an earlier ECO used is passed over. A group's centre is the mean of
# its cells' centres.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
if {![dict size $groups]} {
    puts "ECO CANDIDATES FAIL: the design holds no spare cells"
    exit 1
}
set group_center {}
set group_kinds {}
dict for {group members} $groups {
    set x 0
    set y 0
    set kinds {}
    foreach inst $members {
        lassign [center $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
                set free 0
            }
        }
        if {$free} {
            dict lappend kinds [kind_of [$inst getMaster]] $inst
        }
    }
    dict set group_center $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict set group_kinds $group $kinds
}

proc nearest_group {point} {
    global group_center
    set best ""
    set best_distance 1e9
    dict for {group place} $group_center {
        set d [distance $point $place]
        if {$d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    list $best $best_distance
}

# SLACKS
# Worst setup slack at SS and hold slack at FF through a pin.
proc pin_slacks {inst pin} {
    set sta_pin [sta::find_pin "[$inst getName]/$pin"]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        return {INF INF}
    }
    list [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]
}

proc number_min {values} {
    set numbers [lmap value $values { if {![string is double -strict $value]} continue; set value }]
    expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "INF"}
}

proc clock_insertion {inst} {
    set sta_pin [sta::find_pin "[$inst getName]/CLK"]
    with_output_to_variable text { report_arrival -scene slow -digits 3 $sta_pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return "-"
}

# CONES
# From the gate that drives a register's D pin, gates are taken into the
# cone breadth first while each one drives a single pin of the cone, is of
# a kind that the register's nearest group still holds, and lies within
# reach of that group.
proc single_load_driver {net} {
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        return ""
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    expr {$loads == 1 ? $driver : ""}
}

proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && [$master getType] eq "CORE" && [llength [$inst getITerms]] > 1}
}

proc grow_cone {register group} {
    global group_kinds group_center reach cone_max
    set free {}
    dict for {kind members} [dict get $group_kinds $group] {
        dict set free $kind [llength $members]
    }
    set cone {}
    set queue [list [[$register findITerm D] getNet]]
    while {[llength $queue] && [llength $cone] < $cone_max} {
        set queue [lassign $queue net]
        set gate [single_load_driver $net]
        if {$gate eq "" || ![combinational $gate] || [string match spare_g* [$gate getName]]} continue
        set kind [kind_of [$gate getMaster]]
        if {![dict exists $free $kind] || [dict get $free $kind] == 0} continue
        if {[distance [center $gate] [dict get $group_center $group]] > $reach} continue
        dict incr free $kind -1
        lappend cone $gate
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $cone
}

# SEARCH
set found {}
foreach register [$block getInsts] {
    if {![string match SDFH* [[$register getMaster] getName]] || [string match spare_g* [$register getName]]} continue
    lassign [nearest_group [center $register]] group register_distance
    if {$register_distance > $reach} continue
    if {![dict exists [dict get $group_kinds $group] sdfh]} continue
    set cone [grow_cone $register $group]
    if {[llength $cone] < $cone_min} continue

    # Every replaced cell must have a spare with the same signal pins.
    set kinds [dict get $group_kinds $group]
    set matched 1
    foreach cell [concat [list $register] $cone] {
        set spare [lindex [dict get $kinds [kind_of [$cell getMaster]]] 0]
        if {[signal_pins [$cell getMaster]] ne [signal_pins [$spare getMaster]]} {
            set matched 0
        }
    }
    if {!$matched} continue

    set setups {}
    set holds {}
    foreach {inst pin} [list $register D $register QN] {
        lassign [pin_slacks $inst $pin] setup hold
        lappend setups $setup
        lappend holds $hold
    }
    foreach gate $cone {
        lassign [pin_slacks $gate Y] setup hold
        lappend setups $setup
        lappend holds $hold
    }
    set setup [number_min $setups]
    set hold [number_min $holds]
    if {$setup eq "INF" || $setup < $setup_margin || $hold < $hold_margin} continue

    set farthest [tcl::mathfunc::max {*}[lmap cell $cone { distance [center $cell] [dict get $group_center $group] }]]
    set clock_net [[$register findITerm CLK] getNet]
    set clock_driver ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock_driver [$iterm getInst]
        }
    }
    set clock_distance [expr {$clock_driver eq "" ? "-" : [format %.1f [distance [center $clock_driver] [dict get $group_center $group]]]}]
    set loads [expr {[llength [[[$register findITerm QN] getNet] getITerms]] - 1}]
    lappend found [list $register $group $register_distance $cone $farthest $setup $hold $clock_net $clock_distance $loads]
}

if {![llength $found]} {
    puts "ECO CANDIDATES FAIL: no register within $reach um of a group has a cone of $cone_min spare kinds with $setup_margin ps of setup and $hold_margin ps of hold slack"
    exit 1
}

# REPORT
# Larger cones first, then by setup slack.
set found [lsort -command {apply {{a b} {
    set by_size [expr {[llength [lindex $b 3]] - [llength [lindex $a 3]]}]
    if {$by_size} { return $by_size }
    expr {[lindex $b 5] < [lindex $a 5] ? -1 : [lindex $b 5] > [lindex $a 5]}
}}} $found]
set table [open $::env(CANDIDATES) w]
puts $table [join {register master group register_um gates farthest_um setup_ps hold_ps clock_net clock_driver_um insertion_ps qn_loads cone} "\t"]
set rank 0
foreach entry $found {
    lassign $entry register group register_distance cone farthest setup hold clock_net clock_distance loads
    incr rank
    set insertion [clock_insertion $register]
    set cone_text [join [lmap gate $cone { format "%s:%s" [$gate getName] [kind_of [$gate getMaster]] }] " "]
    puts $table [join [list [$register getName] [[$register getMaster] getName] $group [format %.1f $register_distance] \
        [llength $cone] [format %.1f $farthest] [format %.1f $setup] [format %.1f $hold] [$clock_net getName] \
        $clock_distance [expr {$insertion eq "-" ? "-" : [format %.1f $insertion]}] $loads $cone_text] "\t"]
    if {$rank <= $listed} {
        puts [format "%2d %s (%s) %s at %.1f um, %d gates within %.1f um, setup %.1f ps, hold %.1f ps, clock %s %s um, insertion %s ps, %d loads" \
            $rank [$register getName] [[$register getMaster] getName] $group $register_distance [llength $cone] $farthest \
            $setup $hold [$clock_net getName] $clock_distance [expr {$insertion eq "-" ? "-" : [format %.1f $insertion]}] $loads]
        puts "     $cone_text"
    }
}
close $table
puts "ECO CANDIDATES: [llength $found] registers, table in $::env(CANDIDATES)"

# DRAFT PATCH
# For the register in DRAFT_REGISTER, every replaced cell leaves its nets
# and the spare of its kind takes them over, pin by pin. The replaced
# cells' inputs then go to the group's tie-low net, since sign-off's
# structure check fails a cell input that is on no net. The spare flop and
# the register swap names at the end, because the equivalence check pairs
# registers by name and would otherwise pair the register's name with the
# idle flop.
if {[setting DRAFT_REGISTER ""] eq ""} {
    exit 0
}
proc plain {name} {
    string map {\\ ""} $name
}
set chosen ""
foreach entry $found {
    if {[plain [[lindex $entry 0] getName]] eq [plain $::env(DRAFT_REGISTER)]} {
        set chosen $entry
    }
}
if {$chosen eq "" || [setting DRAFT_PATCH ""] eq ""} {
    puts "ECO CANDIDATES FAIL: $::env(DRAFT_REGISTER) is no candidate, or DRAFT_PATCH is not given"
    exit 1
}
lassign $chosen register group register_distance cone
set free [dict get $group_kinds $group]
set patch [open $::env(DRAFT_PATCH) w]
puts $patch "# Drafted by scripts/eco_candidates.tcl (make eco-candidates with DRAFT_REGISTER) from [file tail $::env(DEF)]"
puts $patch "# Rebuilds [plain [$register getName]] and its input cone from the spares of $group."
foreach cell [concat [list $register] $cone] {
    set kind [kind_of [$cell getMaster]]
    set spares [dict get $free $kind]
    dict set free $kind [lrange $spares 1 end]
    set spare [lindex $spares 0]
    puts $patch "\n# [plain [$cell getName]] ([[$cell getMaster] getName]) by [$spare getName] ([[$spare getMaster] getName])"
    set nets {}
    foreach pin [signal_pins [$cell getMaster]] {
        set net [[$cell findITerm $pin] getNet]
        if {$net ne "NULL"} {
            puts $patch "disconnect [plain [$cell getName]]/$pin [plain [$net getName]]"
            dict set nets $pin [plain [$net getName]]
        }
    }
    foreach pin [signal_pins [$spare getMaster]] {
        set net [[$spare findITerm $pin] getNet]
        if {$net ne "NULL"} {
            puts $patch "disconnect [$spare getName]/$pin [plain [$net getName]]"
        }
    }
    dict for {pin net} $nets {
        puts $patch "connect [$spare getName]/$pin $net"
    }
    foreach pin [signal_pins [$cell getMaster]] {
        if {[[$cell findITerm $pin] isInputSignal]} {
            puts $patch "connect [plain [$cell getName]]/$pin ${group}_low"
        }
    }
}
set spare_flop [lindex [dict get $group_kinds $group sdfh] 0]
puts $patch "\n# NAMES"
puts $patch "rename [plain [$register getName]] eco_register"
puts $patch "rename [$spare_flop getName] [plain [$register getName]]"
puts $patch "rename eco_register [$spare_flop getName]"
close $patch
puts "ECO CANDIDATES: patch for [plain [$register getName]] in $::env(DRAFT_PATCH)"
