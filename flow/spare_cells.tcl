# Spare cell groups on a lattice of SPARE_COLUMNS by SPARE_ROWS points over
# SPARE_AREA (x0 y0 x1 y1 in um, the core if unset), added after global
# placement. Each group holds the cells of SPARE_CELLS in two abutted rows
# at its point, with every input tied to the group's SPARE_TIE_LOW cell and
# every output open; SPARE_TIE_HIGH gives an ECO a constant one. The cells
# are locked in place and kept from repair, so detailed placement moves the
# logic around them and an ECO finds them where the hand-off list says.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set ::site_width [[[lindex $rows 0] getSite] getWidth]
set ::row_height [[[lindex $rows 0] getSite] getHeight]

if {[info exists ::env(SPARE_AREA)] && $::env(SPARE_AREA) ne ""} {
    lassign [lmap value $::env(SPARE_AREA) { expr {round($value * $dbu)} }] area_x0 area_y0 area_x1 area_y1
} else {
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] area_x0 area_y0 area_x1 area_y1
}

# ROWS BY HEIGHT
set ::row_by_y {}
foreach row $rows {
    set box [$row getBBox]
    dict set ::row_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_ys [lsort -integer [dict keys $::row_by_y]]

# FIXED CELLS
# Taps and other fixed cells, by row, which the groups must not overlap,
# and the instances named by SPARE_KEEP_CLEAR, which stay where they are.
proc add_blocked {y x0 x1} {
    global blocked
    dict lappend blocked $y [list $x0 $x1]
}
set keep_clear [expr {[info exists ::env(SPARE_KEEP_CLEAR)] ? $::env(SPARE_KEEP_CLEAR) : ""}]
proc kept_clear {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set ::blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isFixed] && ![kept_clear $inst $keep_clear]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
        add_blocked $y [$box xMin] [$box xMax]
    }
}

proc free_span {y x0 x1} {
    global blocked
    if {![dict exists $blocked $y]} {
        return 1
    }
    foreach span [dict get $blocked $y] {
        lassign $span b0 b1
        if {$x0 < $b1 && $b0 < $x1} {
            return 0
        }
    }
    return 1
}

# REGIONS
# A group inside a unit's region joins that region's group of cells, since
# the placer keeps other cells out of it. A group may not straddle a
# region's edge.
proc region_at {x0 y0 x1 y1} {
    set found ""
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set inside [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
            set overlap [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
            if {$inside} {
                set found $region
            } elseif {$overlap} {
                return "straddles"
            }
        }
    }
    return $found
}

# GROUP CONTENTS
# Cells go to the two rows by width, widest first, each to the shorter row.
set masters {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "Spare cell $name is not in the library."
    }
    lappend masters $master
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]

proc kind_of {master} {
    regsub {x[0-9p]+[a-z0-9]*_ASAP7_75t_[A-Z]+$} [$master getName] "" family
    return [string tolower $family]
}

set members {}
set family_count {}
foreach master $masters {
    dict incr family_count [kind_of $master]
}
set family_seen {}
foreach master $masters {
    set kind [kind_of $master]
    dict incr family_seen $kind
    if {[dict get $family_count $kind] > 1} {
        append kind [dict get $family_seen $kind]
    }
    lappend members [list $kind $master]
}
lappend members [list tielo $tie_low] [list tiehi $tie_high]

set row_cells {{} {}}
set ::row_width {0 0}
foreach member [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
    set side [expr {[lindex $::row_width 0] <= [lindex $::row_width 1] ? 0 : 1}]
    lset row_cells $side [concat [lindex $row_cells $side] [list $member]]
    lset ::row_width $side [expr {[lindex $::row_width $side] + [[lindex $member 1] getWidth]}]
}
set ::group_width [tcl::mathfunc::max {*}$::row_width]

# PLACES
# The lower row of a group is the row nearest below its point; where taps,
# another group or a region's edge are in the way, the group slides along
# the rows, then to other rows, to the nearest free place.
proc find_place {cx cy} {
    global row_ys row_by_y row_height site_width group_width row_width
    set candidates {}
    foreach y $row_ys {
        if {![dict exists $row_by_y [expr {$y + $row_height}]]} continue
        lassign [dict get $row_by_y $y] row_x0 row_x1
        set dy [expr {abs($y + $row_height - $cy)}]
        if {$dy > 6 * $row_height} continue
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set x [expr {$row_x0 + (($cx - $group_width / 2 - $row_x0) / $site_width + $sign * $step) * $site_width}]
                if {$x < $row_x0 || $x + $group_width > $row_x1} continue
                set cost [expr {$dy + abs($x + $group_width / 2 - $cx)}]
                lappend candidates [list $cost $x $y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost x y
        set fits 1
        foreach side {0 1} {
            set row_y [expr {$y + $side * $row_height}]
            if {![free_span $row_y $x [expr {$x + [lindex $row_width $side]}]]} {
                set fits 0
                break
            }
        }
        if {!$fits} continue
        set region [region_at $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
        if {$region eq "straddles"} continue
        return [list $x $y $region]
    }
    utl::error FLW 961 "No free place for a spare group near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]."
}

# GROUPS
set columns $::env(SPARE_COLUMNS)
set lattice_rows $::env(SPARE_ROWS)
set group_index 0
set spare_area 0
for {set row_index 0} {$row_index < $lattice_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {round($area_x0 + ($area_x1 - $area_x0) * ($column + 0.5) / $columns)}]
        set cy [expr {round($area_y0 + ($area_y1 - $area_y0) * ($row_index + 0.5) / $lattice_rows)}]
        lassign [find_place $cx $cy] x y region
        set prefix [format "spare_g%02d" $group_index]
        set low_net [odb::dbNet_create $block "${prefix}_low"]
        set group_cells {}
        foreach side {0 1} {
            set row_y [expr {$y + $side * $::row_height}]
            set orient [lindex [dict get $::row_by_y $row_y] 2]
            set cell_x $x
            foreach member [lindex $row_cells $side] {
                lassign $member kind master
                set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus LOCKED
                add_blocked $row_y $cell_x [expr {$cell_x + [$master getWidth]}]
                set cell_x [expr {$cell_x + [$master getWidth]}]
                lappend group_cells $inst
                if {$kind ni {tielo tiehi}} {
                    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                }
            }
        }
        foreach inst $group_cells {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low_net
                } elseif {[$inst getMaster] eq $tie_low} {
                    $iterm connect $low_net
                }
            }
        }
        if {$region ne ""} {
            foreach group [$region getGroups] {
                foreach inst $group_cells {
                    $group addInst $inst
                }
                break
            }
        }
        utl::info FLW 962 [format "Spare group %s at %.3f %.3f%s." $prefix [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [expr {$region eq "" ? "" : " in [$region getName]"}]]
        incr group_index
    }
}

global_connect
set_dont_touch [lmap inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    $inst getName
}]
utl::info FLW 963 [format "Spare cells: %d groups, %.2f um2 without ties." $group_index $spare_area]
