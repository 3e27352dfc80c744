# LIBRARIES
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# TILE NAMES
# read_spef -path finds no instance whose name holds brackets, so the tiles
# are renamed plainly in working copies of the top's netlist and parasitics.
# tile_names gives each plain name's instance name for the reports.
set source [open $::env(TOP_NETLIST)]
set netlist [read $source]
close $source
set source [open $::env(TOP_SPEF)]
set parasitics [read $source]
close $source

set tiles {}
set tile_names {}
set netlist_map {}
set parasitics_map {}
foreach {- name} [regexp -all -line -inline "^\\s*$::env(TILE)\\s+(\\\\\\S+|\\S+)\\s+\\(" $netlist] {
    set instance [string trimleft $name \\]
    set plain [regsub -all {[^A-Za-z0-9_]} $instance _]
    lappend tiles $plain
    dict set tile_names $plain $instance
    lappend netlist_map "$name " "$plain "
    lappend parasitics_map [string map {[ \\[ ] \\] . \\.} $instance] $plain
}
if {![llength $tiles]} {
    error "no instance of $::env(TILE) in $::env(TOP_NETLIST)"
}
set tiles [lsort -dictionary $tiles]

file mkdir $::env(WORK_DIR)
set top_netlist [file join $::env(WORK_DIR) top.v]
set top_parasitics [file join $::env(WORK_DIR) top.spef]
set sink [open $top_netlist w]
puts -nonewline $sink [string map $netlist_map $netlist]
close $sink
foreach {name plain} $parasitics_map {
    regsub -all "(^|\\s)[regsub -all {\W} $name {\\&}](?=\\s|:)" $parasitics "\\1$plain" parasitics
}
set sink [open $top_parasitics w]
puts -nonewline $sink $parasitics
close $sink
unset netlist parasitics

# DESIGN
read_verilog $top_netlist
read_verilog $::env(TILE_NETLIST)
link_design $::env(TOP) -hier

# PARASITICS
read_spef $top_parasitics
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
