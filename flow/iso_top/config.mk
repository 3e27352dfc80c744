export PLATFORM = asap7
export DESIGN_NAME = iso_top
export DESIGN_NICKNAME = iso_top

HOOKS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# NETLIST AND CONSTRAINTS
# The netlist comes from synthesis (SYNTH_NETLIST_FILES on make's command
# line), with each tile as a black box.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/iso_top.sdc
export SDC_MODE = flow

# LIBRARIES
# The tile's abstract and timing views come from the tile's flow.
TILE_VIEW_DIR ?= $(PROJECT_DIR)/build/flow_tile/results/asap7/iso_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEW_DIR)/iso_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEW_DIR)/iso_tile_slow.lib
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/iso_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/iso_tile_fast.lib

override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
export DONT_USE_CELLS

# FLOORPLAN
# The column: sixteen tiles of 203.04 x 50.76 um, tile 0 at the south,
# with plain channels of 3.24 um (twelve rows) between them, so a tile
# starts every 54.00 um. Below tile 0 lies the logic band; west of the
# column the clock strip. Each tile's origin is a multiple of 0.432 um in x
# (sites and M5 tracks) and of 2.16 um in y, whole row pairs and whole M4
# tracks, so that the tiles' rails and pins lie on the top's rails and
# tracks. A pitch of 51.30 um once left the west pins of twelve tiles
# between M4 tracks, where the router found no access to them.
#   width  0.54 + 6.372 + 203.04 + 0.864 = 210.816 um
#   height 21.60 + 15 x 54.00 + 50.76 + 0.54 = 882.90 um
export TILE_X = 6.912
export TILE_Y = 21.60
export TILE_PITCH = 54.00
export DIE_AREA = 0 0 210.816 882.90
export CORE_AREA = 0.54 0.54 210.276 882.36
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/tiles.tcl

# Rows within half a channel of a tile are cut, so that the channels
# hold no cells and the strip keeps 5.832 um of rows beside the tiles.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.35
export POST_TAPCELL_TCL = $(HOOKS)/strip_taps.tcl

# PINS
# Every block port on the south edge, at its place of release 1.0 (the
# table that handoff/ keeps); clk at the foot of the clock strip. The pin
# placer's settings stay for any port that the table lacks, which the hook
# refuses.
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export CLOCK_PIN_X = 2.988
export RELEASED_PINS = $(PROJECT_DIR)/handoff/iso_top_pins_1.0.txt

# POWER GRID
# M1 and M2 rails, M5 straps in the band and strip, M6 straps across the
# tiles' M5 supply pins, M7 straps, and M8 and M9 for the supply alone.
export PDN_TCL = $(HOOKS)/pdn.tcl

# SCAN
# The top's own registers join the chains behind the tiles', stitched
# once global placement has placed them; scan_en reaches the tiles through
# buffers in the clock strip.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L

# SPARE CELLS
# One row of 15 groups along the band below tile 0, which holds all of the
# top's logic but the clock strip's. Every cell of the band then lies
# within 18.5 um of a whole group. The mix follows the top's own netlist
# (specification, Spare cells).
export SPARE_AREA = 0.54 0.54 210.276 20.25
export SPARE_COLUMNS = 15
export SPARE_ROWS = 1
export SPARE_CELLS = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L OA222x2_ASAP7_75t_L AO32x1_ASAP7_75t_L \
  XOR2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# CLOCK TREE
# The column tree is built by hand with a repeater every 220 um or less;
# clock_tree_synthesis builds only the tree of the top's registers, below
# net clock_top_net. That tree is delayed by the tile's internal clock delay,
# as the tile's Liberty gives it, so the top's registers sit at the mean
# arrival of the tiles' flops. The tile's tree is SLVT, so the chain and the
# tree of the top's registers are SLVT too: with LVT cells they sat 19 ps
# after the tiles' flops at SS and 15 ps before them at FF, since LVT slows
# more than SLVT from FF to SS (make clock-report before run top_final_2).
export PRE_CTS_TCL = $(HOOKS)/column_clock.tcl
# The tree step aims the top's registers at the tile pins' mean arrival
# plus the middle of the shortest and longest paths of the tile's Liberty.
# The flat block (make clock-report, signoff's extraction) then read them
# 13.6 ps (SS) and 15.9 ps (FF) before the block's mean, where the estimate
# had read +2.6 and -6.2 ps: the tile's flops lie at 170.5 ps from its pin
# at SS, not at the Liberty's middle of 164.0, and the routed chain is
# faster than its estimate. The targets move by the difference.
export TOP_CLOCK_OFFSET = slow 16.2 fast 9.7
export COLUMN_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export COLUMN_CLOCK_REPEAT = 220
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -clk_nets clock_top_net -sink_clustering_enable -repair_clock_nets \
  -buf_list {INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
# The port budgets follow the tree, so timing is repaired only once the
# constraints are read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_clock_tree.tcl
export TOP_SDC = $(PROJECT_DIR)/constraints/iso_top.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Clock nets that reach no register or tile pin (the trunk, the branches
# and the upper levels of the top's tree) stay on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The strip holds only the clock tree, the scan_en buffers and the tie
# cells of the tile pins; the rest of the top's logic goes to the band.
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/strip_region.tcl
# Port buffers are LVT BUFx4, the driver that the constraints assume.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# FINAL REPORT AND GDS
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS)/final_clock.tcl
export ADDITIONAL_GDS = $(TILE_VIEW_DIR)/6_final.gds
