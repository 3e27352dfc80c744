# The clock enters at the south-west corner, at the foot of the clock strip.
place_pin -pin_name clk -layer M5 -location [list $::env(CLOCK_PIN_X) 0.15] -pin_size {0.024 0.3}

# RELEASED PINS
# Every other signal pin keeps its place, layer and size of release 1.0, so
# that a new release drops into the chip's floorplan. The pin placer would
# move them with every change of the top's placement.
set table [open $::env(RELEASED_PINS)]
set placed 0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] kind name layer x0 y0 x1 y1
    if {$kind ne "SHAPE" || $name in {VDD VSS clk}} continue
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        utl::error FLW 961 "Released pin $name is not a port of the block."
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $table

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
        incr ports
    }
}
if {$placed != $ports} {
    utl::error FLW 962 "$placed released pins placed for $ports signal ports besides clk."
}
utl::info FLW 963 "Placed $placed pins at their places of release 1.0."
