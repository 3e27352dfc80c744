read_db $::env(ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps have no signal pin and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# Copy without the ports that the RTL lacks or ties off.
set dropped 0
foreach bterm [$block getBTerms] {
    regexp {^[^\[]+} [$bterm getName] port
    if {$port in $::env(DROP_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr dropped
    }
}
if {[llength $::env(DROP_PORTS)] && !$dropped} {
    utl::error FLW 951 "No port of $::env(DROP_PORTS) found."
}
write_verilog -remove_cells $physical $::env(COPY)
