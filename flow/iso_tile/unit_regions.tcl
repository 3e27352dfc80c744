# Placement guidance along the tile's data flow. The core is cut into
# horizontal bands, south to north, one for each entry of UNIT_BANDS (a
# comma-separated list of RTL module names, * allowed). A band's height
# follows the cell area of its units. The units that match UNIT_ROW get one
# column each along the width of their band, in the order of their stage
# index, so that the window chain lies as one row of stages.
#
# Cells of a unit stay in its box. Cells of no unit (lanes, result chain
# registers, buffers) take the free rows between the boxes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# UNITS BY MODULE
# The flat database keeps each cell's instance path; the module of every
# path is read from the synthesized netlist.
proc read_modules {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set names {}
    foreach {all name} [regexp -all -inline -line {^module\s+(\S+?)\s*\(} $text] {
        lappend names $name
    }
    set children {}
    set current ""
    foreach line [split $text "\n"] {
        if {[regexp {^module\s+(\S+?)\s*\(} $line -> current]} continue
        if {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s*\(} $line -> type instance] && $type in $names} {
            dict lappend children $current [list $type [string trimleft $instance "\\"]]
        }
    }
    return $children
}

proc module_paths {children module prefix} {
    set paths {}
    if {![dict exists $children $module]} {
        return $paths
    }
    foreach child [dict get $children $module] {
        lassign $child type instance
        set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
        lappend paths $path [regsub {\$\d+$} $type ""]
        lappend paths {*}[module_paths $children $type $path]
    }
    return $paths
}

set children [read_modules $::env(RESULTS_DIR)/1_2_yosys.v]
set path_module [module_paths $children $::env(DESIGN_NAME) ""]

# A cell belongs to the innermost unit whose module matches a band.
set bands [lmap entry $::env(UNIT_BANDS) { split $entry , }]
proc band_of {module bands} {
    set index 0
    foreach patterns $bands {
        foreach pattern $patterns {
            if {[string match $pattern $module]} {
                return $index
            }
        }
        incr index
    }
    return -1
}

set members {}
set band_area [lrepeat [llength $bands] {0.0 0.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set path [split [string map {\\ ""} [$inst getName]] /]
    for {set depth [expr {[llength $path] - 1}]} {$depth > 0} {incr depth -1} {
        set unit [join [lrange $path 0 [expr {$depth - 1}]] /]
        if {![dict exists $path_module $unit]} continue
        set module [dict get $path_module $unit]
        set band [band_of $module $bands]
        if {$band < 0} continue
        dict lappend members [list $band $unit] $inst
        set kind [string match $::env(UNIT_ROW) $module]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lset band_area $band $kind [expr {[lindex $band_area $band $kind] + $area}]
        break
    }
}

# BANDS
# Each band holds its units at UNIT_DENSITY, in whole rows. The rows left
# over are shared out as free strips between the bands and along both
# edges, where the cells of no unit are placed (the placer keeps them out
# of every region).
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set total_rows [expr {round(($core_y1 - $core_y0) / $row_height)}]
set row_area [expr {($core_x1 - $core_x0) * $row_height}]

# A band that holds a row of stages gives the row its own rows, above those
# of its other units.
proc rows_for {area row_area} {
    if {$area == 0.0} {
        return 0
    }
    return [expr {max(4, int(ceil($area / $row_area / $::env(UNIT_DENSITY))))}]
}
set other_rows [lmap areas $band_area { rows_for [lindex $areas 0] $row_area }]
set stage_rows [lmap areas $band_area { rows_for [lindex $areas 1] $row_area }]
set used_rows [expr {[tcl::mathop::+ {*}$other_rows] + [tcl::mathop::+ {*}$stage_rows]}]
set free_rows [expr {$total_rows - $used_rows}]
if {$free_rows < 0} {
    utl::error FLW 922 "The units need $used_rows rows at density $::env(UNIT_DENSITY); the core has $total_rows."
}
set gaps [expr {[llength $bands] + 1}]
set gap_rows [lrepeat $gaps [expr {$free_rows / $gaps}]]
lset gap_rows 0 [expr {[lindex $gap_rows 0] + $free_rows % $gaps}]

# {y0 y1} of each band's other units, and of its row of stages.
set other_y {}
set stage_y {}
set row [lindex $gap_rows 0]
foreach others $other_rows stages $stage_rows gap [lrange $gap_rows 1 end] {
    lappend other_y [list [expr {$core_y0 + $row * $row_height}] [expr {$core_y0 + ($row + $others) * $row_height}]]
    incr row $others
    lappend stage_y [list [expr {$core_y0 + $row * $row_height}] [expr {$core_y0 + ($row + $stages) * $row_height}]]
    incr row [expr {$stages + $gap}]
}

proc make_region {block dbu name x0 y0 x1 y1 insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 921 [format "Region %s: %d cells in %.2f %.2f %.2f %.2f." $name [llength $insts] $x0 $y0 $x1 $y1]
}

# ROW OF STAGES
# Units of UNIT_ROW are ordered by the last index in their path (g_stage[k])
# and share their band's width equally, stage 0 at the west end.
set row_units {}
set band_units {}
dict for {key insts} $members {
    lassign $key band unit
    if {[string match $::env(UNIT_ROW) [dict get $path_module $unit]]} {
        regexp {.*\[(\d+)\]} $unit -> stage
        lappend row_units [list $stage $band $unit $insts]
    } else {
        dict lappend band_units $band {*}$insts
    }
}

dict for {band insts} $band_units {
    lassign [lindex $other_y $band] y0 y1
    make_region $block $dbu "band_$band" $core_x0 $y0 $core_x1 $y1 $insts
}

set row_units [lsort -integer -index 0 $row_units]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set columns [llength $row_units]
set column 0
foreach entry $row_units {
    lassign $entry stage band unit insts
    lassign [lindex $stage_y $band] y0 y1
    set column_width [expr {($core_x1 - $core_x0) / $columns}]
    set x0 [expr {$core_x0 + round($column * $column_width / $site_width) * $site_width}]
    set x1 [expr {$core_x0 + round(($column + 1) * $column_width / $site_width) * $site_width}]
    make_region $block $dbu "stage_$stage" $x0 $y0 $x1 $y1 $insts
    incr column
}
