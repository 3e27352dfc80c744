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
# scan swap adds 0.073 um2 to each of 6,666 flops (490 um2), and taps,
# port buffers and repair bring the placed tile to 4,930 um2. The clock
# tree and hold repair are taken to add 3% more, about 5,080 um2 in all,
# which at 54% asks for 9,400 um2 of core. At four to one that is about
# 195 x 48 um. The width is a multiple of 0.432 um, the common multiple of
# the 0.054 um site and the 0.048 um M5 pitch, and the height a multiple of
# 0.54 um, so that abutted tiles keep their rails in step: a die of
# 197.424 x 49.14 um and a core of 195.264 um by 178 rows (48.06 um),
# 9,384 um2.
export TILE_WIDTH = 197.424
export TILE_HEIGHT = 49.14
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 1.08 0.54 196.344 48.6
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl

# PINS
# North and south pins sit on M5 tracks, in the widest slots of up to 12
# tracks that give every pair one, clear of the supply straps; the west
# pins on M4 near mid-height.
export PIN_SLOT_TRACKS = 12
export PIN_EDGE_MARGIN = 3.0

# SCAN
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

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
