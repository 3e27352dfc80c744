# Scan flops. The platform's scan_replace crashes on this kit, so each
# DFFHQN flop is swapped here for the SDFH flop of the same drive and
# threshold, under the same name, and its scan enable is tied to scan_en.
# SI stays open: the chains are stitched by location once the flops are
# placed, which needs only the SDFH cells and their names.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No scan twin for $master_name."
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Every flop must now be a scan flop; hardened blocks have their own.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    utl::error FLW 912 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]."
}
utl::info FLW 913 "Swapped $swapped flops to scan flops."
