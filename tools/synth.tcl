lassign $argv top out_dir
file mkdir $out_dir

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACROS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay,
# so that sign-off can pair every register of the RTL with a flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units keep their names for placement guidance; logic is still optimized
# across their borders.
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_SIZE)

# CELLS
# SLVT costs more than its area in leakage, so it is taken only on paths
# that LVT cannot close. A late derate 5% over that of layout leaves room
# for the scan flops, which are swapped in after synthesis and are slower.
set_layout_estimate -figures {leak_price 0.5 derate 0.05}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# CONSTRAINTS
set ::env(SDC_MODE) flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
