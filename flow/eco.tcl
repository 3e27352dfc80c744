# INPUTS
# ECO_START is the released results folder, ECO_PATCH the patch.
source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_START ECO_PATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 990 "$name is not given."
    }
}
foreach file [list $::env(ECO_START)/6_final.odb $::env(ECO_START)/6_final.sdc $::env(ECO_PATCH)] {
    if {![file readable $file]} {
        utl::error FLW 990 "$file cannot be read."
    }
}

# PATCH
# One edit a line, and # starts a comment:
#   net NET                  a new net
#   disconnect INST/PIN NET  the pin leaves NET, which it must be on
#   connect INST/PIN NET     the pin joins NET, and must be on no net by then
#   rename INST NAME         the cell takes a name that no other cell has
# Every line is read before the database is, so that a malformed patch
# stops the stage at once. Since each disconnect names the net it expects,
# a patch written for another database stops at its first such line.
set edits {}
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    regsub {#.*$} $line "" line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    set sizes {net 2 disconnect 3 connect 3 rename 3}
    if {![dict exists $sizes $verb] || [llength $words] != [dict get $sizes $verb]} {
        utl::error FLW 991 "Patch line $number cannot be read: [string trim $line]"
    }
    lappend edits [list $number {*}$words]
}
close $handle
if {![llength $edits]} {
    utl::error FLW 991 "The patch $::env(ECO_PATCH) holds no edit."
}

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Names may be given as the netlist prints them, without the database's
# escapes before bus brackets.
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc find_pin {number text} {
    set cut [string last / $text]
    set inst [find_object Inst [string range $text 0 [expr {$cut - 1}]]]
    if {$cut < 1 || $inst eq "NULL"} {
        utl::error FLW 992 "Patch line $number: no instance for $text."
    }
    set iterm [$inst findITerm [string range $text [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 992 "Patch line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $text [expr {$cut + 1}] end]."
    }
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        utl::error FLW 992 "Patch line $number: $text is a supply pin."
    }
    return $iterm
}

# Cells and nets kept from repair are opened for the edit and closed again
# after it, since the database refuses to rewire them.
set held {}
proc open_for_edit {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

# EDITS
global_route -start_incremental

set joined 0
set left 0
set created 0
set renamed 0
set touched {}
foreach edit $edits {
    set arguments [lassign $edit number verb]
    switch $verb {
        net {
            set name [lindex $arguments 0]
            if {[find_object Net $name] ne "NULL"} {
                utl::error FLW 993 "Patch line $number: net $name exists already."
            }
            odb::dbNet_create $block $name
            incr created
        }
        disconnect {
            lassign $arguments pin name
            set iterm [find_pin $number $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || $net ne [find_object Net $name]} {
                set current [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                utl::error FLW 993 "Patch line $number: $pin is on $current, not on $name."
            }
            open_for_edit [$iterm getInst]
            open_for_edit $net
            $iterm disconnect
            dict set touched [$net getName] $net
            incr left
        }
        rename {
            lassign $arguments old name
            set inst [find_object Inst $old]
            if {$inst eq "NULL"} {
                utl::error FLW 993 "Patch line $number: no instance $old."
            }
            if {[find_object Inst $name] ne "NULL"} {
                utl::error FLW 993 "Patch line $number: instance $name exists already."
            }
            $inst rename [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
            incr renamed
        }
        connect {
            lassign $arguments pin name
            set iterm [find_pin $number $pin]
            set net [find_object Net $name]
            if {$net eq "NULL"} {
                utl::error FLW 993 "Patch line $number: no net $name."
            }
            if {[$net isSpecial]} {
                utl::error FLW 993 "Patch line $number: $name is a supply net."
            }
            set current [$iterm getNet]
            if {$current ne "NULL"} {
                utl::error FLW 993 "Patch line $number: $pin is on [$current getName]; disconnect it first."
            }
            open_for_edit [$iterm getInst]
            open_for_edit $net
            $iterm connect $net
            dict set touched [$net getName] $net
            incr joined
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# DRIVERS
# Each touched net with loads must end with exactly one driver, a port or
# an output pin.
foreach {name net} $touched {
    set drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    set loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} continue; set bterm }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads && $drivers != 1} {
        utl::error FLW 994 "After the patch, net $name has $drivers drivers and $loads loads."
    }
}

utl::info FLW 995 "Patch $::env(ECO_PATCH): $joined pins joined, $left pins left, $created nets created, $renamed cells renamed, [dict size $touched] nets touched."
foreach name [lsort [dict keys $touched]] {
    utl::info FLW 996 "Touched net $name."
}

# ROUTING
# Only the touched nets lose their wires; the router keeps the others and
# moves them only to make way.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# RESULT
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
