source $::env(TILE_HOOKS)/clock_gates.tcl

# The platform prices clock wires at 51 ohm/um, while the leaves route on
# M4 and M5 at about 20, so the tree is sized against M5.
set_wire_rc -clock -layer M5
