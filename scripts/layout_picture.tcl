# Picture of a placed or routed DEF: openroad -exit scripts/layout_picture.tcl
# with LEFS, DEF and IMAGE in the environment.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(IMAGE)
