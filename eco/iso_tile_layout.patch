# Drop flag of release 1.3 on release 1.2's routed tile, from the spares
# of spare_g02, spare_g06, spare_g07 and spare_g11. Signal names are those
# of the routed netlist: track0 net5903, track1 net1874 (their inverses
# u_capture/_0313_ and net3567), cand0 _2747_, cand1 net5930 (inverses
# net1835 and _2772_), track_valid[10] and [11] _2777_ and _3063_,
# cand_valid[2] and [3] _2692_ and _3033_, the capture clear (rst, start or
# cancel) net1768, close net1743 and its inverse _2648_, insert_result
# u_result_chain/_0158_.

# TRACK DROP
# track_valid[11] and an accepted track, or track_valid[10] and two
net drop_track_any
net drop_track
disconnect spare_g02_nand2/A spare_g02_low
disconnect spare_g02_nand2/B spare_g02_low
connect spare_g02_nand2/A u_capture/_0313_
connect spare_g02_nand2/B net3567
connect spare_g02_nand2/Y drop_track_any
disconnect spare_g02_ao32/A1 spare_g02_low
disconnect spare_g02_ao32/A2 spare_g02_low
disconnect spare_g02_ao32/A3 spare_g02_low
disconnect spare_g02_ao32/B1 spare_g02_low
disconnect spare_g02_ao32/B2 spare_g02_low
connect spare_g02_ao32/A1 _2777_
connect spare_g02_ao32/A2 net5903
connect spare_g02_ao32/A3 net1874
connect spare_g02_ao32/B1 _3063_
connect spare_g02_ao32/B2 drop_track_any
connect spare_g02_ao32/Y drop_track

# CANDIDATE DROP
# cand_valid[2] comes from the east end of the band through the buffer of
# spare_g11, since its own inverter left a slew of 0.328 ns at SS on the
# 80 um to spare_g06.
net drop_cand_any
net drop_cand
net cand_valid2_far
disconnect spare_g11_buf/A spare_g11_low
connect spare_g11_buf/A _2692_
connect spare_g11_buf/Y cand_valid2_far
disconnect spare_g06_nand2/A spare_g06_low
disconnect spare_g06_nand2/B spare_g06_low
connect spare_g06_nand2/A net1835
connect spare_g06_nand2/B _2772_
connect spare_g06_nand2/Y drop_cand_any
disconnect spare_g06_ao32/A1 spare_g06_low
disconnect spare_g06_ao32/A2 spare_g06_low
disconnect spare_g06_ao32/A3 spare_g06_low
disconnect spare_g06_ao32/B1 spare_g06_low
disconnect spare_g06_ao32/B2 spare_g06_low
connect spare_g06_ao32/A1 cand_valid2_far
connect spare_g06_ao32/A2 _2747_
connect spare_g06_ao32/A3 net5930
connect spare_g06_ao32/B1 _3033_
connect spare_g06_ao32/B2 drop_cand_any
connect spare_g06_ao32/Y drop_cand

# DROP_SEEN
# Cleared with the staging valid bits, set by any drop in between.
net drop_none
net drop_seen_next
net drop_seen_n
net drop_seen
disconnect spare_g06_nor2/A spare_g06_low
disconnect spare_g06_nor2/B spare_g06_low
connect spare_g06_nor2/A drop_track
connect spare_g06_nor2/B drop_cand
connect spare_g06_nor2/Y drop_none
disconnect spare_g06_aoi21/A1 spare_g06_low
disconnect spare_g06_aoi21/A2 spare_g06_low
disconnect spare_g06_aoi21/B spare_g06_low
connect spare_g06_aoi21/A1 drop_none
connect spare_g06_aoi21/A2 drop_seen_n
connect spare_g06_aoi21/B net1768
connect spare_g06_aoi21/Y drop_seen_next
disconnect spare_g06_sdfh/CLK spare_g06_low
disconnect spare_g06_sdfh/D spare_g06_low
disconnect spare_g06_sdfh/SE spare_g06_low
disconnect spare_g06_sdfh/SI spare_g06_low
connect spare_g06_sdfh/CLK clknet_leaf_32_clk
connect spare_g06_sdfh/D drop_seen_next
connect spare_g06_sdfh/SE net3539
connect spare_g06_sdfh/QN drop_seen_n
disconnect spare_g06_inv1/A spare_g06_low
connect spare_g06_inv1/A drop_seen_n
connect spare_g06_inv1/Y drop_seen

# DROPPED
# Loaded at the close and held for the event's result words.
net dropped_next
net dropped_n
net dropped
net drop_seen_scan
disconnect spare_g07_oa22/A1 spare_g07_low
disconnect spare_g07_oa22/A2 spare_g07_low
disconnect spare_g07_oa22/B1 spare_g07_low
disconnect spare_g07_oa22/B2 spare_g07_low
connect spare_g07_oa22/A1 _2648_
connect spare_g07_oa22/A2 drop_seen
connect spare_g07_oa22/B1 net1743
connect spare_g07_oa22/B2 dropped
connect spare_g07_oa22/Y dropped_next
disconnect spare_g07_sdfh/CLK spare_g07_low
disconnect spare_g07_sdfh/D spare_g07_low
disconnect spare_g07_sdfh/SE spare_g07_low
disconnect spare_g07_sdfh/SI spare_g07_low
connect spare_g07_sdfh/CLK clknet_leaf_33_clk
connect spare_g07_sdfh/D dropped_next
connect spare_g07_sdfh/SE net3539
connect spare_g07_sdfh/SI drop_seen_scan
connect spare_g07_sdfh/QN dropped_n
disconnect spare_g07_inv1/A spare_g07_low
connect spare_g07_inv1/A dropped_n
connect spare_g07_inv1/Y dropped

# RESULT BIT 16
# The output flop's bit 16 takes the flag with a result word and keeps the
# chain's bit otherwise.
net result_bit16
disconnect spare_g07_ao21/A1 spare_g07_low
disconnect spare_g07_ao21/A2 spare_g07_low
disconnect spare_g07_ao21/B spare_g07_low
connect spare_g07_ao21/A1 u_result_chain/_0158_
connect spare_g07_ao21/A2 dropped
connect spare_g07_ao21/B u_result_chain/_0221_
disconnect hold4331/A u_result_chain/_0221_
connect spare_g07_ao21/Y result_bit16
connect hold4331/A result_bit16

# SCAN
# Both flops join chain dn4 behind u_result_chain/chain_data[0], ahead of
# the hold buffer in front of u_decide/product[65]. The buffer of spare_g07
# delays the shift between them, which without it held by 6.7 ps at FF.
disconnect spare_g07_buf/A spare_g07_low
connect spare_g07_buf/A drop_seen_n
connect spare_g07_buf/Y drop_seen_scan
disconnect hold5026/A u_result_chain/_0027_
connect spare_g06_sdfh/SI u_result_chain/_0027_
connect hold5026/A dropped_n

# NAMES
# The equivalence and RTL checks pair registers by name.
rename spare_g06_sdfh u_capture/drop_seen$_DFFE_PP_
rename spare_g07_sdfh u_capture/dropped$_DFFE_PP_
