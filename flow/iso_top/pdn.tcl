# Top power grid. The band and the strip get M1 and M2 rails and M5 straps;
# M6 straps cross the tiles and join their M5 supply pins; M7, M8 and M9
# carry the supply down from the block's M9 pins. The flow runs pdngen.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps share the tiles' pitch and x positions (an offset of 4.752
# um from the core's edge puts them over the tiles' own straps). The M6
# straps repeat six times a tile pitch (54.00 um) and start 3.24 um above
# each tile's edge, so that none of them lies in a channel.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.752
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 9.0 -offset 6.30
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 5.4
# Wires of 1.6 um on M8 and M9 need 1.0 um between them.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 43.2 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 43.2 -offset 10.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are spread out, because
# the grid's default cut pitch breaks the kit's via spacing rules there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's supply pins are its M5 straps, which the M6 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells iso_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}
