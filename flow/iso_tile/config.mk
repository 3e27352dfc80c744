export PLATFORM = asap7
export DESIGN_NAME = iso_tile
export DESIGN_NICKNAME = iso_tile

HOOKS := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# NETLIST AND CONSTRAINTS
# The netlist comes from synthesis (SYNTH_NETLIST_FILES on make's command
# line); the flow only copies it.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/iso_tile.sdc
export SDC_MODE = flow

# LIBRARIES
# LVT first, then SLVT for critical paths. RVT is loaded only for the clock
# gate that the RTL instantiates, and barred from repair below.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Typical, for the timing view only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets this list after the design's settings, so it is
# overridden here. DFFHQx4 has no scan twin, and scan flops and clock gates
# enter only by the scan swap and the RTL.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
export DONT_USE_CELLS

# FLOORPLAN
# Synthesis gives 29,100 cells and 4,240 um2 at a window depth of 12. The
# first routed tile (197.424 x 49.14 um, a core of 9,384 um2) held 5,281 um2
# of cells after the scan swap, the clock tree, 3,191 hold buffers and 261
# clock gate copies: 56.6% against the 54% limit. The core is therefore
# sized for 53% of that routed area, about 9,980 um2; at four to one the
# tile is 203.04 x 50.76 um. The width is a multiple of 0.432 um, the
# common multiple of the 0.054 um site and the 0.048 um M5 pitch, and the
# height a multiple of 0.54 um, so that abutted tiles keep their rails in
# step: a core of 200.88 um by 184 rows (49.68 um), 9,979.7 um2.
export TILE_WIDTH = 203.04
export TILE_HEIGHT = 50.76
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 1.08 0.54 201.96 50.22
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl

# PINS
# North and south pins sit on M5 tracks, in the widest slots of up to 12
# tracks that give every pair one, clear of the supply straps; the west
# pins on M4 near mid-height.
export PIN_SLOT_TRACKS = 12
export PIN_EDGE_MARGIN = 3.0

# SCAN
# Flops are swapped for scan flops after the floorplan, and stitched into
# sixteen chains by location once global placement has placed them. Bands
# of 8 rows gave the least chain wire (7,900 um against 10,300 at 2 rows
# and at 16).
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_BAND_HEIGHT = 2.16
export SCAN_TURN_DECODE = AND4x1_ASAP7_75t_L
export SCAN_TURN_INVERTER = INVx1_ASAP7_75t_L
export SCAN_TURN_SELECT = AO22x1_ASAP7_75t_L

# SPARE CELLS
# Groups on a lattice of 12 by 3 points, placed once the clock tree is
# built and before timing repair (post_cts.tcl). Added after global
# placement, they moved the flops and gates enough for the tree builder to
# build another tree, 4 ps later at the latest flops. The mix follows the
# cells that synthesis uses most, with the kinds that an ECO needs besides
# (specification, Spare cells). At this pitch every cell of the core lies
# within 18.4 um of a whole group, which leaves 1.6 um for the slide that
# taps force on a group. Groups keep clear of the tree's cells and gates.
export SPARE_KEEP_CLEAR = clkbuf_* clock_root_delay* ICG*
export SPARE_COLUMNS = 12
export SPARE_ROWS = 3
export SPARE_CELLS = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO32x1_ASAP7_75t_L OA22x2_ASAP7_75t_L \
  XOR2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# POWER GRID
# M1 and M2 follow the rails, M5 straps carry the supply pins. The straps'
# pitch and offset are shared with the pin script, which keeps clear of them.
export PDN_TCL = $(HOOKS)/pdn.tcl
export STRAP_PITCH = 5.4
export STRAP_OFFSET = 2.7
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072

# ROUTING
# M1 holds the cells' pins and rails; signals route on M2 to M5.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# Units are guided along the data flow by regions made before placement,
# in bands from south to north: lane, capture, configuration, decision and
# the result chain at the south edge, the sorters in the middle, the window
# chain as one row of stages, and the neighbour buffers and merge at the
# north edge.
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/unit_regions.tcl
export UNIT_BANDS = iso_lane,iso_capture,iso_config,iso_decide,iso_result_chain \
  iso_sort16,iso_sort4 iso_window_chain,iso_window_stage iso_exchange,iso_merge
export UNIT_ROW = iso_window_stage
export UNIT_DENSITY = 0.75
# Port buffers are LVT BUFx4, the driver that the constraints assume.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# CLOCK TREE
# Every flop's insertion must lie within 150 to 190 ps at the slow corner,
# from the west clk pin. Built by the tree builder in LVT, the tree took
# 300 ps: behind each RVT clock gate of the RTL hung a tree across the
# whole width of its unit. With the gates split into groups of at most 16
# flops and made LVT, it took 230 ps, and a trunk of our own no less,
# since the builder keeps trunks short where M5 is both the top layer and
# the supply layer. The tree and the gates are therefore SLVT. On the
# 203 x 51 um tile a buffer tree with ICGx4 gates read 186 to 212 ps at
# placement, of which 45 to 50 ps in the gate that drives 16 flops; ICGx5
# gates took 10 ps off the latest flops, and a tree of inverters, which
# gives the builder stages of half a buffer, 6 ps more (181 to 196 ps,
# runs/tile_clock_tree.rst). Delay cells at the root make up what the tree
# alone lacks, should it come out below the aim. A skew limit of 25 ps left
# the builder no room beside the 58 ps it keeps back for routing (its report),
# and once the scan selects had moved a few cells it balanced the tree with
# two more trunk stages, 196 ps mean at SS against 182 ps with a limit of
# 40 ps (the skew itself 12 and 15 ps).
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
# With the window chain, merge and result chain gated as well, nearly every
# flop sits behind a gate. Gates split to 24 flops, and never over more
# than 40 um in x, with leaf clusters of up to 32 sinks within 50 um, gave
# the earliest tree on the sign-off extraction, 158 to 184 ps from the tile
# pin in the block (runs/tile_clock_tree.rst, release 1.1).
export CLOCK_GATE_SINKS = 24
export CLOCK_GATE_SPAN = 40
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export CTS_ARGS = -buf_list {INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL} \
  -root_buf INVx13_ASAP7_75t_SL -max_skew 40 -max_slew 60 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 50
export CLOCK_INSERTION_MIN = 150
export CLOCK_INSERTION_MAX = 190
export CLOCK_INSERTION_AIM = 170
export CLOCK_ROOT_DELAY_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_ROOT_DELAY_MAX = 12

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again after it, and timing is repaired then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export TILE_HOOKS = $(HOOKS)
export TILE_SDC = $(PROJECT_DIR)/constraints/iso_tile.sdc
# Every hop input carries about 40 ps of hold padding (constraints), so the
# margin decides hundreds of buffers: at 10 ps the routed tile held 54.03%
# against the 54% target, at 9 ps 361 cells fewer (runs/tile_signoff.rst).
export HOLD_SLACK_MARGIN = 9
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB4xp67_ASAP7_75t_L

# ROUTING AND FINISH
# Filler cells of every threshold fill the rows, since each must match the
# implant of its neighbours. The final report reads the extracted
# parasitics at each corner, measures the clock and traces the chains.
export POST_FINAL_REPORT_TCL = $(HOOKS)/final_report.tcl
