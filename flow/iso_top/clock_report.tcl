# Clock arrivals of the column tree: each tile's clock pin, the top's
# registers, and the insertion from the block's clock port to the farthest
# tile's flops, through the tile's own tree as its Liberty gives it.

namespace eval clock_report {}

# The tile's shortest and longest clock tree paths (rise) at one corner and
# input slew, read from its Liberty view: {min max} in ps.
proc clock_report::tile_tree {corner slew} {
    set file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *iso_tile*]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set clock [string first {pin("clk")} $text]
    set paths {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $clock]
        if {$at < 0} {
            utl::error FLW 973 "$file gives no ${kind}_clock_tree_path on pin clk."
        }
        regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend paths [lindex $values 0]
            continue
        }
        set table [string first "lu_table_template($template)" $text]
        regexp -start $table {index_1\("([^"]+)"\)} $text -> index
        set index [split $index ,]
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        lappend paths [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $paths
}

# Rise arrival at a pin at one corner, {early late} in ps.
proc clock_report::arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 971 "No clock arrival at [get_full_name $pin]."
    }
    return [list $early $late]
}

proc clock_report::tile_pins {} {
    set pins {}
    foreach inst [get_cells -filter "ref_name == iso_tile" *] {
        regexp {\[(\d+)\]} [get_full_name $inst] -> index
        lappend pins [list $index [get_pins -of_objects $inst -filter "name == clk"]]
    }
    return [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
}

proc clock_report::register_pins {} {
    lmap pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "iso_tile" || [string match spare_g* [get_full_name $cell]]} continue
        set pin
    }
}

# Mean of the early and late arrival over pins, at one corner.
proc clock_report::mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        lassign [arrival $pin $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $pins]}
}

# Mean rise slew at the tile clock pins (ps), worst over the corners.
proc clock_report::tile_slew {} {
    set pins [tile_pins]
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin slew_max_rise }]] / [llength $pins]}
}

proc clock_report::write {file} {
    set channel [open $file w]
    set corners [lmap scene [sta::scenes] { $scene name }]
    set tiles [tile_pins]
    set registers [register_pins]
    set slew [tile_slew]

    puts $channel "Column clock tree: rise arrivals in ps, early and late"
    puts $channel ""
    set header [format "%-18s" pin]
    foreach corner $corners {
        append header [format " %10s %10s" "$corner early" "$corner late"]
    }
    puts $channel $header
    foreach pin [concat [get_pins {clock_root/Y clock_tiles_0_15/A clock_tiles_0_15/Y}] $tiles] {
        set row [format "%-18s" [get_full_name $pin]]
        foreach corner $corners {
            append row [format " %10.1f %10.1f" {*}[arrival $pin $corner]]
        }
        puts $channel $row
    }
    puts $channel ""
    puts $channel [format "Tile clock pin slew %.1f ps (mean, worst corner)" $slew]

    foreach corner $corners {
        set early [lmap pin $tiles { lindex [arrival $pin $corner] 0 }]
        set late [lmap pin $tiles { lindex [arrival $pin $corner] 1 }]
        set spread [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late], \
            [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
        set pin_mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $tiles])}]
        lassign [tile_tree $corner $slew] tree_min tree_max
        set top_late [lmap pin $registers { lindex [arrival $pin $corner] 1 }]
        set top_mean [mean_arrival $registers $corner]
        set farthest [tcl::mathfunc::max {*}$late]
        puts $channel ""
        puts $channel "$corner:"
        puts $channel [format "  tile pins: spread %.1f, mean %.1f, latest %.1f" $spread $pin_mean $farthest]
        puts $channel [format "  tile tree from its Liberty: %.1f to %.1f, middle %.1f" \
            $tree_min $tree_max [expr {($tree_min + $tree_max) / 2}]]
        puts $channel [format "  tile flops at their mean: %.1f" [expr {$pin_mean + ($tree_min + $tree_max) / 2}]]
        puts $channel [format "  top registers (%d): mean %.1f, late %.1f to %.1f" [llength $registers] \
            $top_mean [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
        puts $channel [format "  insertion to the latest tile flop: %.1f + %.1f = %.1f (limit 595 at SS)" \
            $farthest $tree_max [expr {$farthest + $tree_max}]]
    }
    close $channel
}
