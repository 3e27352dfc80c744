# Times in ps, capacitances in fF.
#
# SDC_MODE selects the mode: func (1 GHz, scan_en held low), shift (100 MHz,
# scan_en held high) or flow (1 GHz with scan_en left free). Synthesis and
# layout use flow, so that shift paths also get hold repair.

# MODE
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
set period [dict get {func 1000 flow 1000 shift 10000} $sdc_mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
if {$sdc_mode eq "func"} {
    # Scan enable is low in functional operation, so shift paths are not timed at 1 GHz.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan enable is high while the chains shift, so only shift paths are timed.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Scan enable moves only while the clock runs at the 10 ns shift rate, so
    # its paths get ten functional cycles, with hold checked at the launch edge.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# Every tile input is driven by a port buffer of its neighbour or of the
# clock strip. The load is that buffer's input and about 2 um of channel.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port delays count from the mean clock arrival at this tile's registers. The
# neighbour's registers sit at the same 150 to 190 ps behind its own clock pin,
# and the pins of adjacent tiles are held within 15 ps of each other.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TILE-TO-TILE HOPS
# A hop is one cycle from the sender's register to the receiver's register.
# Each side gets half of the period: 500 ps minus the 30 ps uncertainty for
# clock-to-output and the trip across the tile on one side, and for the port
# buffer, the hold padding and setup on the other. The uncertainty is paid on
# both sides, which leaves 30 ps for the channel and the skew between tiles.
set hop_budget [expr {$period / 2}]
set hop_inputs [get_ports {up_in_* dn_in_* nbr_s_in_* nbr_n_in_* scan_up_in* scan_dn_in*}]
set hop_outputs [get_ports {up_out_* dn_out_* nbr_s_out_* nbr_n_out_* scan_up_out* scan_dn_out*}]
set_input_delay {*}$outside -max $hop_budget $hop_inputs
set_output_delay {*}$outside -max $hop_budget $hop_outputs

# The sender's register and port buffer give at least 40 ps at FF. The input
# minimum is taken 30 ps before the edge instead, so every hop input gets
# about 40 ps of hold delay inside the tile (30 ps, 8 ps uncertainty and the
# register's hold time). That covers the 18 ps of variation between tiles 7
# and 8, which part at the first branch of the column's clock tree, and the
# 15 ps spread of the tiles' clock pins. The receiver holds the hop, so
# outputs ask for nothing beyond the edge.
set_input_delay {*}$outside -min -30 $hop_inputs
set_output_delay {*}$outside -min 0 $hop_outputs

# WEST EDGE
# scan_en comes from the block port through the clock strip's buffers, and
# tile_id from tie cells in the strip, so both get the hop budget.
set west_inputs [get_ports {scan_en tile_id*}]
set_input_delay {*}$outside -max $hop_budget $west_inputs
set_input_delay {*}$outside -min -30 $west_inputs
