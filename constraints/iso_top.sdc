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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, because
# the correlator balances every block's registers to one arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In shift mode every port has 40% of the 10 ns period on the outside.
set input_budget [dict get {func 400 flow 400 shift 4000} $sdc_mode]
set output_budget [dict get {func 550 flow 550 shift 4000} $sdc_mode]

# LINK INPUTS
# The upstream receivers adjoin the south edge.
set link_inputs [get_ports {rst_n link0_* link1_*}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# RESULT OUTPUT
# The global sorter sits across the die.
set result_outputs [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
