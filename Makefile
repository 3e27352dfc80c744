include tools/tools.mk
include tools/eco.mk

PYTHON ?= python3

define newline


endef

# SOURCES
# The tile is built from every RTL file but those of the top alone.
RTL_DIR ?= rtl
TOP_ONLY_RTL ?= iso_top iso_event_ctrl iso_link_rx iso_out_fmt iso_packet_decoder iso_reset_hold iso_status
RTL_PACKAGES := $(wildcard $(RTL_DIR)/*_pkg.sv)
RTL_UNITS := $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
TOP_RTL := $(RTL_PACKAGES) $(RTL_UNITS)
TILE_RTL := $(RTL_PACKAGES) $(filter-out $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TOP_ONLY_RTL))),$(RTL_UNITS))

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# since a new checkout gives every file a new date. Each stamp holds the
# checksums of its files and is rewritten only when one of them changes.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha256

define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

SYNTH_DIR := build/synth
TILE_NETLIST := $(SYNTH_DIR)/iso_tile/iso_tile.v
TOP_NETLIST := $(SYNTH_DIR)/iso_top/iso_top.v

TILE_FLOW := build/flow_tile
TILE_RESULTS := $(TILE_FLOW)/results/asap7/iso_tile/base
TOP_FLOW := build/flow_top
TOP_RESULTS := $(TOP_FLOW)/results/asap7/iso_top/base

TILE_PLACED := $(TILE_RESULTS)/3_place.def
TILE_LEF := $(TILE_RESULTS)/iso_tile.lef
TOP_PLACED := $(TOP_RESULTS)/3_place.def

.PHONY: all test synth synth-tile synth-top tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-views top-place check-floorplan early picture pictures cases-check clean-flow

all: tile-place top-place

# SYNTHESIS
synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

$(eval $(call content_stamp,tile_synth,$(TILE_RTL) constraints/iso_tile.sdc tools/synth.tcl tools/tools.mk))
$(TILE_NETLIST): $(call stamp,tile_synth)
	$(call synthesize,iso_tile,$(@D),$(TILE_RTL),constraints/iso_tile.sdc,,)

# The top sees each tile as a black box with the tile's ports.
$(eval $(call content_stamp,top_synth,$(TOP_RTL) constraints/iso_top.sdc tools/synth.tcl tools/tools.mk))
$(TOP_NETLIST): $(call stamp,top_synth)
	$(call synthesize,iso_top,$(@D),$(TOP_RTL),constraints/iso_top.sdc,iso_tile,)

# TILE LAYOUT
# Floorplan, pins, scan flops, power grid, global placement, scan chains and
# detailed placement. Each later stage starts from the database that the
# one before it saved.
TILE_CONFIG := flow/iso_tile/config.mk
TILE_PLACE_SCRIPTS := $(TILE_CONFIG) flow/iso_tile/pins.tcl flow/iso_tile/pdn.tcl \
  flow/iso_tile/unit_regions.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/report_place.tcl
tile_stage = $(call layout,$(TILE_CONFIG),$(TILE_FLOW),iso_tile,$(TILE_NETLIST),constraints/iso_tile.sdc,$(1))

tile-place: $(TILE_PLACED)

$(eval $(call content_stamp,tile_place,constraints/iso_tile.sdc $(TILE_PLACE_SCRIPTS)))
$(TILE_PLACED): $(TILE_NETLIST) $(call stamp,tile_place)
	rm -rf $(TILE_FLOW)/results $(TILE_FLOW)/logs $(TILE_FLOW)/reports $(TILE_FLOW)/objects
	$(call tile_stage,place)
	$(call write_def,$(TILE_RESULTS)/2_floorplan.odb,$(TILE_RESULTS)/2_floorplan.def)
	$(call write_def,$(TILE_RESULTS)/3_place.odb,$@)

# Clock tree, root delay, port budgets against the tree, setup and hold
# repair.
TILE_CTS := $(TILE_RESULTS)/4_cts.odb
tile-cts: $(TILE_CTS)

$(eval $(call content_stamp,tile_cts,flow/iso_tile/pre_cts.tcl flow/iso_tile/clock_gates.tcl flow/iso_tile/post_cts.tcl \
  flow/iso_tile/report_clock.tcl flow/spare_cells.tcl))
$(TILE_CTS): $(TILE_PLACED) $(call stamp,tile_cts)
	$(call tile_stage,do-cts)

# Global route with repair on its parasitics.
TILE_GRT := $(TILE_RESULTS)/5_1_grt.odb
tile-grt: $(TILE_GRT)

$(TILE_GRT): $(TILE_CTS) $(wildcard flow/iso_tile/grt*.tcl)
	$(call tile_stage,do-grt)

# Detailed route on M1 to M5, and filler cells in every row.
TILE_ROUTED := $(TILE_RESULTS)/5_route.odb
tile-route: $(TILE_ROUTED)

$(TILE_ROUTED): $(TILE_GRT) $(wildcard flow/iso_tile/route*.tcl)
	$(call tile_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final report with extracted parasitics, the DEF that sign-off reads, the
# netlist and the merged GDS.
TILE_FINAL := $(TILE_RESULTS)/6_final.def
TILE_GDS := $(TILE_RESULTS)/6_final.gds
tile-final: $(TILE_GDS)

$(eval $(call content_stamp,tile_final,$(wildcard flow/iso_tile/final*.tcl) flow/scan_trace.tcl))
$(TILE_FINAL): $(TILE_ROUTED) $(call stamp,tile_final)
	$(call tile_stage,do-finish)

$(TILE_GDS): $(TILE_FINAL)
	$(call tile_stage,do-gds)

# METAL-ONLY ECO
# A patch on the released routed tile, in a flow variant of its own: the
# patch's edits and the touched nets routed again (flow/eco.tcl), then the
# flow's own final report and GDS. ECO_START may name another release's
# results folder.
.PHONY: eco-trial eco-trial-signoff eco-candidates
ECO_START ?= $(TILE_RESULTS)
ECO_PATCH ?=
ECO_VARIANT ?= eco_trial
ECO_RESULTS = $(TILE_FLOW)/results/asap7/iso_tile/$(ECO_VARIANT)
tile_eco = $(call eco_layout,$(TILE_CONFIG),$(TILE_FLOW),$(ECO_START),$(ECO_PATCH),$(ECO_VARIANT),$(1))

eco-trial: $(ECO_RESULTS)/6_final.gds

$(if $(filter eco-trial eco-trial-signoff,$(MAKECMDGOALS)),$(if $(ECO_PATCH),,$(error eco-trial needs ECO_PATCH)))

$(ECO_RESULTS)/5_route.odb: $(ECO_START)/6_final.def $(ECO_PATCH) flow/eco.tcl
	rm -rf $(ECO_RESULTS) $(TILE_FLOW)/logs/asap7/iso_tile/$(ECO_VARIANT) $(TILE_FLOW)/reports/asap7/iso_tile/$(ECO_VARIANT)
	$(call tile_eco,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb $(call stamp,tile_final)
	$(call tile_eco,do-finish)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(call tile_eco,do-gds)

# The whole sign-off run of the trial, against the release it started from.
eco-trial-signoff: eco-trial
	signoff run signoff/iso_tile_eco_trial.toml -D release=$(ECO_START) -D eco=$(ECO_RESULTS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/iso_tile_eco_trial

# Registers whose input cone the spares of a nearby group can rebuild, on
# the routed tile at SS and FF. With DRAFT_REGISTER and DRAFT_PATCH in the
# environment, a draft patch is written for one of them.
eco-candidates: $(TILE_FINAL)
	$(call timer,scripts/eco_candidates.tcl,$(CHECKS_DIR)/eco/candidates.log,LEFS="$(TIMING_LEFS)" \
	  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" DEF=$(TILE_FINAL) \
	  SPEF=$(TILE_RESULTS)/6_final.spef SDC=constraints/iso_tile.sdc CANDIDATES=$(CHECKS_DIR)/eco/candidates.tsv)

# Abstract of the placed tile, which the top places as a macro until the
# routed tile exists. Each corner's timing view is written in a session of
# its own, since a session with several corners gives every view the slow
# clock-to-output, and from constraints without drivers, which would else
# be counted into every arc of the view.
tile-abstract: $(TILE_LEF)

$(TILE_LEF): $(TILE_PLACED)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_views.odb
	grep -v '^set_driving_cell' $(TILE_RESULTS)/3_place.sdc > $(TILE_RESULTS)/3_views.sdc
	$(foreach corner,slow typical fast,\
	  $(call tile_stage,do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=$(corner))$(newline))

# Hand-off views of the routed tile, the same way: the abstract LEF and
# Liberty at SS, TT and FF. The parasitics are those that the sign-off
# command extracts from the routed tile (its parasitics check alone, in a
# folder of its own), so that the models time the tile as sign-off and flat
# timing of the block do. The flow's own extraction gave clock-to-output
# arcs about 4% slower than sign-off's, 16 ps on a 450 ps arc at SS.
TILE_VIEWS := $(TILE_FLOW)/views
TILE_EXTRACTION = $(SIGNOFF_DIR)/iso_tile.rc
view_corners := slow:SS typical:TT fast:FF
tile-views: $(TILE_VIEWS)/iso_tile.lef

$(TILE_VIEWS)/iso_tile.lef: $(TILE_GDS)
	mkdir -p $(TILE_VIEWS)
	signoff run signoff/iso_tile.toml --only parasitics --out $(TILE_EXTRACTION) -j $(THREADS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_views.odb
	grep -v '^set_driving_cell' $(TILE_RESULTS)/6_final.sdc > $(TILE_RESULTS)/6_views.sdc
	$(foreach pair,$(view_corners),\
	  cp $(TILE_EXTRACTION)/parasitics/$(lastword $(subst :, ,$(pair))).spef $(TILE_RESULTS)/6_views.spef$(newline)\
	  $(call tile_stage,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$(firstword $(subst :, ,$(pair))))$(newline)\
	  cp $(TILE_RESULTS)/iso_tile_$(firstword $(subst :, ,$(pair))).lib $(TILE_VIEWS)/$(newline))
	cp $(TILE_RESULTS)/iso_tile.lef $@

# TOP LAYOUT
# Floorplan with the sixteen tiles, pins, scan flops, power grid, global
# placement, scan chains and scan_en buffers, detailed placement. Each
# later stage starts from the database that the one before it saved.
.PHONY: top-cts top-route top-final
TOP_CONFIG := flow/iso_top/config.mk
TOP_PLACE_SCRIPTS := $(TOP_CONFIG) flow/iso_top/tiles.tcl flow/iso_top/pins.tcl handoff/iso_top_pins_1.0.txt \
  flow/iso_top/strip_taps.tcl flow/iso_top/pdn.tcl flow/iso_top/strip_region.tcl flow/iso_top/scan.tcl \
  flow/iso_top/global_place.tcl flow/spare_cells.tcl \
  flow/dont_use.tcl flow/scan_swap.tcl flow/report_place.tcl
top_stage = $(call layout,$(TOP_CONFIG),$(TOP_FLOW),iso_top,$(TOP_NETLIST),constraints/iso_top.sdc,$(1))

top-place: $(TOP_PLACED)

$(eval $(call content_stamp,top_place,constraints/iso_top.sdc $(TOP_PLACE_SCRIPTS)))
$(TOP_PLACED): $(TOP_NETLIST) $(TILE_LEF) $(call stamp,top_place)
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	$(call top_stage,place)
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)

# Column clock tree, the tree of the top's registers behind it, port
# budgets against the tree, setup and hold repair.
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
top-cts: $(TOP_CTS)

$(eval $(call content_stamp,top_cts,flow/iso_top/column_clock.tcl flow/iso_top/post_clock_tree.tcl flow/iso_top/clock_report.tcl))
$(TOP_CTS): $(TOP_PLACED) $(call stamp,top_cts)
	$(call top_stage,do-cts)

# Global route with repair on its parasitics, detailed route on M1 to M7,
# filler cells.
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb
top-route: $(TOP_ROUTED)

$(TOP_ROUTED): $(TOP_CTS)
	$(call top_stage,do-route)

# Final report with extracted parasitics, the DEF that sign-off reads, and
# the GDS with the tile's GDS merged in.
TOP_FINAL := $(TOP_RESULTS)/6_final.def
TOP_GDS := $(TOP_RESULTS)/6_final.gds
top-final: $(TOP_GDS)

$(eval $(call content_stamp,top_final,flow/iso_top/final_report.tcl flow/iso_top/final_clock.tcl))
$(TOP_FINAL): $(TOP_ROUTED) $(call stamp,top_final)
	$(call top_stage,do-finish)

$(TOP_GDS): $(TOP_FINAL) $(TILE_RESULTS)/6_final.gds
	$(call top_stage,do-gds)

# CHECKS
CELL_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

check-floorplan: $(TILE_PLACED) $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py tile $(TILE_PLACED) flow/iso_tile/config.mk $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py top $(TOP_PLACED) flow/iso_top/config.mk $(CELL_LEFS) $(TILE_LEF)

early: $(TILE_PLACED) $(TOP_PLACED)
	signoff run signoff/iso_tile.toml --early $(TILE_PLACED) --out build/signoff/iso_tile.early -j $(THREADS)
	signoff run signoff/iso_top.toml --early $(TOP_PLACED) --out build/signoff/iso_top.early -j $(THREADS)

.PHONY: equiv-tile xcheck xcheck-rtl xcheck-netlist xcheck-routed
CHECKS_DIR := build/checks

# EQUIVALENCE
# The placed tile, the last netlist of continuous integration, against the
# tile's RTL in the functional mode. The scan outputs are tied low in the
# RTL and driven by the chains in the layout, so both sides leave them out.
EQUIV_TILE := $(CHECKS_DIR)/equiv_tile
TILE_SCAN_OUTPUTS := scan_up_out scan_dn_out

equiv-tile: $(TILE_PLACED)
	$(call write_netlist,$(TILE_RESULTS)/3_place.odb,$(EQUIV_TILE)/iso_tile.v,$(EQUIV_TILE)/in/net.v,$(TILE_SCAN_OUTPUTS))
	$(call equivalence,iso_tile,$(TILE_RTL),$(EQUIV_TILE),$(TILE_SCAN_OUTPUTS),$(SYNTH_DIR)/iso_tile/stages)

# UNKNOWNS AFTER RESET
# The testbench's reset sequence and traffic from a case file, on the RTL,
# on the synthesized top with the tiles' RTL inside, and on the routed
# levels. The kit's cell models are written under build/ for every
# threshold voltage.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
XCHECK_CASE ?= r5_reset_short
XCHECK_NETLIST ?= $(TOP_NETLIST)
CHECK_RTL ?= $(TOP_RTL)
XCHECK_TILE ?= $(TILE_RTL)

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@ $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
	  $(PLATFORM_DIR)/verilog/stdcell/empty.v

xcheck: xcheck-rtl xcheck-netlist xcheck-routed

xcheck-rtl: $(CELL_MODELS)
	$(call simulate,iso_xcheck_tb,$(CELL_MODELS) $(CHECK_RTL) tests/iso_xcheck_tb.sv,$(CHECKS_DIR)/xcheck/rtl.log,+case=$(XCHECK_CASE))

xcheck-netlist: $(CELL_MODELS) $(XCHECK_NETLIST)
	$(call simulate,iso_xcheck_tb,$(CELL_MODELS) $(XCHECK_NETLIST) $(XCHECK_TILE) tests/iso_xcheck_tb.sv,$(CHECKS_DIR)/xcheck/netlist.log,+case=$(XCHECK_CASE))

# The routed levels, as the last whole sign-off run of each wrote them, with
# the scan stitching and the turn selects of the layout.
xcheck-routed: $(CELL_MODELS)
	$(call simulate,iso_xcheck_tb,$(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) tests/iso_xcheck_tb.sv,$(CHECKS_DIR)/xcheck/routed.log,+case=$(XCHECK_CASE))

# ROUTED LAYOUT CHECKS
# Targets of the specification that the sign-off command does not measure,
# on the routed layouts: the final DEFs, the routed tile's views, and the
# netlists and parasitics that a whole sign-off run leaves for each level.
.PHONY: pin-match vt-mix clock-report flat-timing scan-sim worst-paths
CHECK_TILE_DEF ?= $(TILE_FINAL)
CHECK_TOP_DEF ?= $(TOP_FINAL)
CHECK_TILE_LEF ?= $(TILE_VIEWS)/iso_tile.lef
CHECK_TILE_LIB_SS ?= $(TILE_VIEWS)/iso_tile_slow.lib
CHECK_TILE_LIB_FF ?= $(TILE_VIEWS)/iso_tile_fast.lib
CHECK_TILE_RUN ?= build/signoff/iso_tile
CHECK_TOP_RUN ?= build/signoff/iso_top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_TILE_SPEF ?= $(CHECK_TILE_RUN)/parasitics/$(1).spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RUN)/parasitics/$(1).spef
TILE_SCAN_RECORD ?= $(TILE_RESULTS)/scan_chains.txt

TIMING_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
corner_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
flat_inputs = LEFS="$(TIMING_LEFS)" LIBS="$(call corner_libs,$(1))" CORNER=$(1) TOP=iso_top TILE=iso_tile \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  TOP_SPEF=$(call CHECK_TOP_SPEF,$(1)) TILE_SPEF=$(call CHECK_TILE_SPEF,$(1))

pin-match:
	$(PYTHON) scripts/pin_match.py $(CHECK_TILE_LEF) $(CHECK_TOP_DEF)

vt-mix:
	$(PYTHON) scripts/vt_mix.py $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CELL_LEFS) $(CHECK_TILE_LEF)

# Each corner runs in a session of its own, and both run before the verdict.
REPORT_FLOPS ?=

clock-report:
	status=0; \
	$(call timer,scripts/clock_report.tcl,$(CHECKS_DIR)/clock/SS.log,$(call flat_inputs,SS) WORK_DIR=$(CHECKS_DIR)/clock/SS \
	  REPORT_FLOPS="$(REPORT_FLOPS)") || status=1; \
	$(call timer,scripts/clock_report.tcl,$(CHECKS_DIR)/clock/FF.log,$(call flat_inputs,FF) WORK_DIR=$(CHECKS_DIR)/clock/FF \
	  REPORT_FLOPS="$(REPORT_FLOPS)") || status=1; \
	exit $$status

# The tile's worst register-to-register setup paths by unit, at SS in the
# functional mode, from sign-off's netlist and parasitics.
worst-paths:
	$(call timer,scripts/worst_paths.tcl,$(CHECKS_DIR)/worst_paths/SS.log,LEFS="$(TIMING_LEFS)" \
	  LIBS="$(call corner_libs,SS)" NETLIST=$(CHECK_TILE_NETLIST) SPEF=$(call CHECK_TILE_SPEF,SS) \
	  SDC=constraints/iso_tile.sdc SDC_MODE=func TOP=iso_tile)

# At each corner and in each mode the top on the tile's Liberty model first,
# then the whole block flat, which compares.
# $(call flat_timing,CORNER,MODE)
flat_timing = $(call timer,scripts/flat_vs_model.tcl,$(CHECKS_DIR)/flat/$(1)_$(2)_model.log,$(call flat_inputs,$(1)) \
    VIEW=model TILE_LEF=$(CHECK_TILE_LEF) TILE_LIB=$(CHECK_TILE_LIB_$(1)) SDC=constraints/iso_top.sdc SDC_MODE=$(2) \
    SLACKS=$(CHECKS_DIR)/flat/$(1)_$(2)_model.tsv) \
  && $(call timer,scripts/flat_vs_model.tcl,$(CHECKS_DIR)/flat/$(1)_$(2)_flat.log,$(call flat_inputs,$(1)) \
    VIEW=flat SDC=constraints/iso_top.sdc SDC_MODE=$(2) SLACKS=$(CHECKS_DIR)/flat/$(1)_$(2)_model.tsv \
    WORK_DIR=$(CHECKS_DIR)/flat/$(1)_$(2))

flat-timing:
	status=0; \
	$(call flat_timing,SS,func) || status=1; \
	$(call flat_timing,FF,func) || status=1; \
	$(call flat_timing,SS,shift) || status=1; \
	$(call flat_timing,FF,shift) || status=1; \
	exit $$status

# The chains are traced through the block's netlist, and the tile's against
# the stitching record where it exists.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_PLUSARGS ?=

scan-sim: $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py --top iso_top --tile iso_tile $(if $(wildcard $(TILE_SCAN_RECORD)),--record $(TILE_SCAN_RECORD)) \
	  --plusargs $(SCAN_DIR)/chains.f $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	$(call simulate,iso_scan_tb,$(CELL_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) tests/iso_scan_tb.sv,$(SCAN_DIR)/sim.log,-f $(SCAN_DIR)/chains.f $(SCAN_PLUSARGS))

# POWER RECORD
# The tile's power by unit, cell class and component, from the power table,
# netlist and report of a whole sign-off run, and the change from the run
# in POWER_BEFORE when one is given.
.PHONY: power-record
POWER_RUN ?= $(SIGNOFF_DIR)/iso_tile
POWER_BEFORE ?=

power-record:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(POWER_BEFORE)

# AREA RECORD
# The tile's cell area by unit, cell class and hold path, and its
# utilization, from the routed netlist and the DEF beside it, and the change
# from the netlist in AREA_BEFORE when one is given.
.PHONY: area-record
AREA_NETLIST ?= $(TILE_RESULTS)/6_final.v
AREA_BEFORE ?=

area-record:
	$(PYTHON) scripts/area_breakdown.py $(AREA_NETLIST) $(AREA_BEFORE) --lef $(CELL_LEFS)

# SCAN ENABLE RULE
# Both benches assert the rule that the flow's multicycle paths from scan_en
# rely on. This target shows each assertion failing on a bad input and passes
# only when the rule stopped the run: the top testbench raises scan_en at
# 1 GHz, and the shift bench raises it at a falling edge of its 10 ns clock.
.PHONY: bench-run scan-en-rule
SCAN_EN_DIR := $(CHECKS_DIR)/scan_en
BENCH_ARGS ?= +test=workload
BENCH_LOG ?= $(CHECKS_DIR)/bench/run.log
CHECK_BENCH ?= tb/iso_tb.sv

bench-run: $(CELL_MODELS)
	$(call simulate,iso_tb,$(CELL_MODELS) $(CHECK_RTL) $(CHECK_BENCH),$(BENCH_LOG),$(BENCH_ARGS) +period_ns=1)

scan-en-rule:
	! $(MAKE) --no-print-directory bench-run BENCH_ARGS="+test=workload +scan_en_change=300" BENCH_LOG=$(SCAN_EN_DIR)/top.log
	grep -E 'first at cycle [0-9]+: scan_en changed' $(SCAN_EN_DIR)/top.log
	! $(MAKE) --no-print-directory scan-sim SCAN_PLUSARGS=+scan_en_ns=5 SCAN_DIR=$(SCAN_EN_DIR)/shift
	grep -E 'SCAN FAIL: scan_en changed' $(SCAN_EN_DIR)/shift/sim.log

# RELEASE LOCK-STEP
# The working tree and release 1.3 (its commit's RTL with that commit's
# source patch applied) run side by side under the testbench, which drives
# both through a stand-in iso_top and judges the working tree. Every output
# of the two is compared at every edge after reset. The two cases of the
# repairs since release 1.3 are left out, since release 1.3 fails them
# (make repairs-before). Each case runs once from X, and the cases with
# resets in mid-event, the back-to-back workload and the drop cases also
# run from random start states. Every run is made even when one before it
# failed, and a run passes only when it printed a nonzero count of
# compared cycles and no difference.
.PHONY: lockstep lockstep-sources lockstep-run lockstep-fault
LOCKSTEP_DIR ?= build/lockstep
RELEASE_1_3 := e6e1f4f
RELEASE_1_3_PATCH := eco/rtl.patch
REPAIR_CASES := cancel_packet drop_flag_depth20
LOCKSTEP_CASES ?= $(filter-out $(REPAIR_CASES),$(basename $(notdir $(wildcard tests/cases/*.stim))))
LOCKSTEP_RANDOM_CASES ?= workload r5_reset_short r5_reset_long drops
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_FAULT ?=
LOCKSTEP_CELLS = $(LOCKSTEP_DIR)/cells/asap7_cells.v
LOCKSTEP_LOG ?= $(LOCKSTEP_DIR)/run.log
LOCKSTEP_ARGS ?= +test=workload
LOCKSTEP_LOGS = $(foreach case,$(LOCKSTEP_CASES),$(LOCKSTEP_DIR)/$(case).log) \
  $(foreach case,$(LOCKSTEP_RANDOM_CASES),$(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP_DIR)/random/$(case).$(seed).log))

lockstep: lockstep-sources $(LOCKSTEP_CELLS)
	@rm -f $(LOCKSTEP_LOGS); \
	status=0; \
	for case in $(LOCKSTEP_CASES); do \
	  $(MAKE) --no-print-directory lockstep-run LOCKSTEP_ARGS=+test=$$case LOCKSTEP_LOG=$(LOCKSTEP_DIR)/$$case.log \
	    || status=1; \
	done; \
	for case in $(LOCKSTEP_RANDOM_CASES); do \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    $(MAKE) --no-print-directory lockstep-run LOCKSTEP_ARGS="+test=$$case $(call random_start,$$seed,iso_top)" \
	      LOCKSTEP_LOG=$(LOCKSTEP_DIR)/random/$$case.$$seed.log || status=1; \
	  done; \
	done; \
	grep -H '^LOCKSTEP ' $(LOCKSTEP_LOGS); \
	exit $$status

lockstep-sources:
	$(PYTHON) tests/lockstep/write_sources.py $(LOCKSTEP_DIR)/sources --base $(RELEASE_1_3) \
	  --base-patch $(RELEASE_1_3_PATCH) $(if $(LOCKSTEP_FAULT),--fault $(LOCKSTEP_FAULT))

$(LOCKSTEP_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@ $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
	  $(PLATFORM_DIR)/verilog/stdcell/empty.v

lockstep-run: $(LOCKSTEP_CELLS)
	rm -f $(LOCKSTEP_LOG)
	$(call simulate,iso_tb,$(LOCKSTEP_CELLS) $$(cat $(LOCKSTEP_DIR)/sources/files.txt) tests/lockstep/iso_top_lockstep.sv \
	  tb/iso_tb.sv,$(LOCKSTEP_LOG),$(LOCKSTEP_ARGS) +period_ns=1)
	grep -E '^LOCKSTEP [1-9][0-9]* cycles compared, 0 differences' $(LOCKSTEP_LOG)

# The merge's step enable without replay_start, in the working copy alone.
# The target passes only when the comparison failed the run.
lockstep-fault:
	! $(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LOCKSTEP_DIR)/fault LOCKSTEP_FAULT=merge_replay \
	  LOCKSTEP_CASES=r2_replay LOCKSTEP_RANDOM_CASES=
	grep -E 'LOCKSTEP DIFFERENCE cycle [0-9]+: ' $(LOCKSTEP_DIR)/fault/r2_replay.log

# WINDOW DEPTH 20
# The block at D = 20, which the specification offers but the layout does
# not build: the RTL and the testbench copied with the depth set to 20, and
# run on the cases that are built for that depth. DEPTH20_RTL may name
# another RTL folder, such as release 1.3's.
.PHONY: depth20 depth20-sources repairs-before
DEPTH20_DIR ?= build/depth20
DEPTH20_RTL ?= $(RTL_DIR)
DEPTH20_CASES := drop_flag_depth20
DEPTH20_LOG ?= $(DEPTH20_DIR)/$(DEPTH20_CASES).log

depth20-sources:
	rm -rf $(DEPTH20_DIR)/src
	mkdir -p $(DEPTH20_DIR)/src/rtl $(DEPTH20_DIR)/src/tb
	cp $(DEPTH20_RTL)/*.sv $(DEPTH20_DIR)/src/rtl/
	sed -i 's/TILE_WINDOW_DEPTH = 12;/TILE_WINDOW_DEPTH = 20;/' $(DEPTH20_DIR)/src/rtl/iso_pkg.sv
	sed 's/localparam int WINDOW_DEPTH = 12;/localparam int WINDOW_DEPTH = 20;/' tb/iso_tb.sv > $(DEPTH20_DIR)/src/tb/iso_tb.sv
	grep -q 'TILE_WINDOW_DEPTH = 20;' $(DEPTH20_DIR)/src/rtl/iso_pkg.sv
	grep -q 'localparam int WINDOW_DEPTH = 20;' $(DEPTH20_DIR)/src/tb/iso_tb.sv

depth20: depth20-sources $(CELL_MODELS)
	rm -f $(DEPTH20_LOG)
	$(call simulate,iso_tb,$(CELL_MODELS) $(DEPTH20_DIR)/src/rtl/iso_pkg.sv \
	  $(filter-out %_pkg.sv,$(sort $(wildcard $(DEPTH20_DIR)/src/rtl/*.sv))) $(DEPTH20_DIR)/src/tb/iso_tb.sv,\
	  $(DEPTH20_LOG),+test=$(DEPTH20_CASES) +period_ns=1)

# REPAIRS AGAINST RELEASE 1.3
# The case of each repair since release 1.3 on release 1.3's RTL, where it
# must fail: cancel_packet under the testbench, and drop_flag_depth20 at
# D = 20. The target passes only when both runs failed on an output word
# that the testbench reports as wrong.
BEFORE_DIR := build/before
BEFORE_RTL := $(BEFORE_DIR)/src/rtl

repairs-before: $(CELL_MODELS)
	rm -rf $(BEFORE_DIR)
	mkdir -p $(BEFORE_DIR)/src
	git archive $(RELEASE_1_3) rtl $(RELEASE_1_3_PATCH) | tar -x -C $(BEFORE_DIR)/src
	patch -p1 -s -d $(BEFORE_DIR)/src < $(BEFORE_DIR)/src/$(RELEASE_1_3_PATCH)
	! $(MAKE) --no-print-directory bench-run CHECK_RTL="$(BEFORE_RTL)/iso_pkg.sv \
	  $$(ls $(BEFORE_RTL)/*.sv | grep -v _pkg.sv | tr "\n" " ")" BENCH_ARGS=+test=cancel_packet \
	  BENCH_LOG=$(BEFORE_DIR)/cancel_packet.log
	grep -E 'MISMATCH cycle [0-9]+: (unexpected word [0-9a-f]{16}|.*: expected [0-9a-f]{16}, got)' $(BEFORE_DIR)/cancel_packet.log
	! $(MAKE) --no-print-directory depth20 DEPTH20_RTL=$(BEFORE_RTL) DEPTH20_DIR=$(BEFORE_DIR)/depth20
	grep -E 'MISMATCH cycle [0-9]+: (unexpected word [0-9a-f]{16}|.*: expected [0-9a-f]{16}, got)' $(BEFORE_DIR)/depth20/drop_flag_depth20.log

clean-flow:
	rm -rf $(TILE_FLOW)/* $(TOP_FLOW)/*

# PICTURES
# Placed cells coloured by unit, without fill, wires or supply grid. The
# block's picture has the tile's cells in every tile and its south end,
# 182 um up to the channel above tile 2, enlarged beside it. The DEFs may
# be named on the command line, such as those of an earlier run.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
PICTURE_TILE_DEF ?= $(TILE_FINAL)
PICTURE_TOP_DEF ?= $(TOP_FINAL)
PICTURE_TILE_LEF ?= $(TILE_VIEWS)/iso_tile.lef

picture: $(TILE_PLACED)
	$(PYTHON) scripts/layout_picture.py --lef $(PICTURE_LEFS) --height 220 $(TILE_PLACED) build/tile_place.png

# doc/images holds copies of both.
pictures: $(PICTURE_TILE_DEF) $(PICTURE_TOP_DEF) $(PICTURE_TILE_LEF)
	$(PYTHON) scripts/layout_picture.py --lef $(PICTURE_LEFS) --height 220 $(PICTURE_TILE_DEF) build/tile_final.png
	$(PYTHON) scripts/layout_picture.py --lef $(PICTURE_LEFS) $(PICTURE_TILE_LEF) --macro $(PICTURE_TILE_DEF) \
	  --top-cells --zoom 182 --height 560 $(PICTURE_TOP_DEF) build/block_final.png

# TESTS
# The model's own tests, the committed cases against a fresh generation,
# the sign-off command's source checks, the tile and top placed, the early
# constraint checks, the floorplan checks, the placed tile's equivalence
# with its RTL, the lock-step against release 1.3, the block at D = 20 and
# the repairs' cases on release 1.3.
SIGNOFF_CI := build/signoff

cases-check:
	$(PYTHON) tests/gen_cases.py --cases build/cases > build/cases.log
	diff -r -x '*.log' tests/cases build/cases

test: cases-check
	$(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/iso_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/iso_top.ci -j $(THREADS)
	signoff run signoff/iso_tile.toml --only lock,design --out $(SIGNOFF_CI)/iso_tile.ci -j $(THREADS)
	$(MAKE) --no-print-directory tile-place top-place
	$(MAKE) --no-print-directory early check-floorplan equiv-tile
	$(MAKE) --no-print-directory lockstep lockstep-fault depth20 repairs-before

# SIGN-OFF
# Both levels built to GDS, the tile's views written, the sign-off command
# on the tile and then on the top, and the project's own checks. Each step
# runs even when one before it failed, and the target fails if any did.
# RELEASE=1 runs the sign-off command with its release bars, under which
# nothing may be open.
.PHONY: signoff checks handoff handoff-sdc handoff-check lef-pins top-abstract
SIGNOFF_DIR := build/signoff
SIGNOFF_FLAGS = -j $(THREADS)$(if $(RELEASE), --release)
CHECKS := pin-match vt-mix clock-report flat-timing scan-sim xcheck worst-paths scan-en-rule \
  lockstep lockstep-fault depth20 repairs-before power-record

signoff: tile-final tile-views top-final
	status=0; \
	signoff run signoff/iso_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/iso_tile || status=1; \
	signoff run signoff/iso_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/iso_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

checks:
	status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and constraints of
# the tile, and GDS, LEF, netlist, parasitics and constraints of the block.
# The netlists, parasitics and constraints come from the sign-off command's
# parasitics and slack checks alone, run on each level in a folder of its
# own, so that the target needs no whole sign-off run: the netlist written
# from the layout, the extracted parasitics, and the constraints as the
# command applied them in each mode and at each corner, with the port
# budgets' reference pins resolved. The views are checked before the target
# ends.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS = $(CHECKS_DIR)/$(notdir $(HANDOFF_DIR))
TOP_LEF := $(TOP_RESULTS)/iso_top.lef
handoff_run = $(SIGNOFF_DIR)/$(1).handoff
handoff_modes := func shift
view_lib = $(firstword $(subst :, ,$(1)))
view_corner = $(lastword $(subst :, ,$(1)))

top-abstract: $(TOP_LEF)

$(TOP_LEF): $(TOP_GDS)
	$(call top_stage,do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=slow)

handoff: tile-views top-abstract
	signoff run signoff/iso_tile.toml --only parasitics,slack --out $(call handoff_run,iso_tile) -j $(THREADS)
	signoff run signoff/iso_top.toml --only parasitics,slack --out $(call handoff_run,iso_top) -j $(THREADS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/iso_tile $(HANDOFF_DIR)/iso_top
	cp $(TILE_GDS) $(HANDOFF_DIR)/iso_tile/iso_tile.gds
	cp $(TILE_VIEWS)/iso_tile.lef $(TILE_VIEWS)/iso_tile_slow.lib $(TILE_VIEWS)/iso_tile_typical.lib \
	  $(TILE_VIEWS)/iso_tile_fast.lib $(HANDOFF_DIR)/iso_tile/
	cp $(call handoff_run,iso_tile)/layout/final.v $(HANDOFF_DIR)/iso_tile/iso_tile.v
	cp $(call handoff_run,iso_tile)/parasitics/*.spef $(HANDOFF_DIR)/iso_tile/
	cp $(TOP_GDS) $(HANDOFF_DIR)/iso_top/iso_top.gds
	cp $(TOP_LEF) $(HANDOFF_DIR)/iso_top/
	cp $(call handoff_run,iso_top)/layout/final.v $(HANDOFF_DIR)/iso_top/iso_top.v
	cp $(call handoff_run,iso_top)/parasitics/*.spef $(HANDOFF_DIR)/iso_top/
	$(PYTHON) scripts/spare_cells.py write iso_tile $(TILE_FINAL) $(TIMING_LEFS) -o $(HANDOFF_DIR)/iso_tile/iso_tile_spares.txt
	$(PYTHON) scripts/spare_cells.py write iso_top $(TOP_FINAL) $(TIMING_LEFS) $(HANDOFF_DIR)/iso_tile/iso_tile.lef \
	  -o $(HANDOFF_DIR)/iso_top/iso_top_spares.txt
	$(PYTHON) scripts/spare_cells.py clocks iso_tile $(TILE_FINAL) $(TIMING_LEFS) -o $(HANDOFF_DIR)/iso_tile/iso_tile_spare_clocks.txt
	$(PYTHON) scripts/spare_cells.py clocks iso_top $(TOP_FINAL) $(TIMING_LEFS) $(HANDOFF_DIR)/iso_tile/iso_tile.lef \
	  -o $(HANDOFF_DIR)/iso_top/iso_top_spare_clocks.txt
	$(MAKE) --no-print-directory handoff-sdc handoff-check
	ls -l $(HANDOFF_DIR)/*

# Design of a level at a corner for the router's timer: the released
# netlist on the kit's Liberty, and the top with the released tile views.
# $(call level_inputs,LEVEL,LIB:CORNER)
level_inputs = TOP=$(1) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  LEFS="$(TIMING_LEFS)$(if $(filter iso_top,$(1)), $(HANDOFF_DIR)/iso_tile/iso_tile.lef)" \
  LIBS="$(call corner_libs,$(call view_corner,$(2)))$(if $(filter iso_top,$(1)), \
    $(HANDOFF_DIR)/iso_tile/iso_tile_$(call view_lib,$(2)).lib)"
handoff_sdc = $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call view_corner,$(3)).sdc
handoff_log = $(HANDOFF_LOGS)/$(4)_$(1)_$(2)_$(call view_corner,$(3))

# Periods in ps, as constraints/ gives them for each mode. The check reads
# them back to prove the file's units.
mode_period_func := 1000
mode_period_shift := 10000

# The sign-off command writes the constraints it applied in ns and fF,
# without a statement of units, and they would be read in ps with the kit's
# Liberty. Each file is written again in the kit's units with a set_units
# line, and the log of writing is held to the same rules as the check.
# $(call write_standalone_sdc,LEVEL,MODE,LIB:CORNER)
define write_standalone_sdc
$(call timer,scripts/standalone_sdc.tcl,$(call handoff_log,$(1),$(2),$(3),write).log,$(call level_inputs,$(1),$(3)) \
  SOURCE_SDC=$(call handoff_run,$(1))/timing/$(2)/$(call view_corner,$(3))/effective.sdc \
  SOURCE_TIME_UNIT=ns SOURCE_CAP_UNIT=fF SDC=$(call handoff_sdc,$(1),$(2),$(3)))
$(PYTHON) scripts/check_sdc.py --written --log $(call handoff_log,$(1),$(2),$(3),write).log \
  --source $(call handoff_run,$(1))/timing/$(2)/$(call view_corner,$(3))/effective.sdc \
  --accepted tools/timer_lines.txt --period clk=$(mode_period_$(2)) $(call handoff_sdc,$(1),$(2),$(3))

endef

handoff-sdc:
	$(foreach level,iso_tile iso_top,$(foreach mode,$(handoff_modes),$(foreach pair,$(view_corners),\
	  $(call write_standalone_sdc,$(level),$(mode),$(pair)))))

# HAND-OFF CHECKS
# Each released view against the layout or netlist it stands for. Every
# check runs before the verdict. The routed DEFs are those of CHECK_TILE_DEF
# and CHECK_TOP_DEF.
# $(call check_sdc,LEVEL,MODE,LIB:CORNER)
check_sdc = { $(call timer,scripts/sdc_timer.tcl,$(call handoff_log,$(1),$(2),$(3),check).log,$(call level_inputs,$(1),$(3)) \
    SDC=$(call handoff_sdc,$(1),$(2),$(3)) REPORT=$(call handoff_log,$(1),$(2),$(3),check).setup) || status=1; \
  $(PYTHON) scripts/check_sdc.py --log $(call handoff_log,$(1),$(2),$(3),check).log --accepted tools/timer_lines.txt \
    --period clk=$(mode_period_$(2)) $(call handoff_sdc,$(1),$(2),$(3)) || status=1; };

# Both LEFs must also keep every pin of release 1.0 in name, layer and
# place, so that a new release drops into the chip's floorplan. The tables
# were written once from the release 1.0 LEFs by lef_pins.py write and are
# never rewritten by make.
TILE_RELEASED_PINS := handoff/iso_tile_pins_1.0.txt
TOP_RELEASED_PINS := handoff/iso_top_pins_1.0.txt

handoff-check:
	@status=0; \
	$(PYTHON) scripts/check_lef.py iso_tile $(HANDOFF_DIR)/iso_tile/iso_tile.lef $(CHECK_TILE_DEF) || status=1; \
	$(PYTHON) scripts/check_lef.py iso_top $(HANDOFF_DIR)/iso_top/iso_top.lef $(CHECK_TOP_DEF) || status=1; \
	$(PYTHON) scripts/pin_match.py $(HANDOFF_DIR)/iso_tile/iso_tile.lef $(CHECK_TOP_DEF) || status=1; \
	$(PYTHON) scripts/lef_pins.py compare $(HANDOFF_DIR)/iso_tile/iso_tile.lef $(TILE_RELEASED_PINS) || status=1; \
	$(PYTHON) scripts/lef_pins.py compare $(HANDOFF_DIR)/iso_top/iso_top.lef $(TOP_RELEASED_PINS) || status=1; \
	$(PYTHON) scripts/check_liberty.py --netlist $(HANDOFF_DIR)/iso_tile/iso_tile.v --top iso_tile \
	  $(foreach pair,$(view_corners),--corner $(call view_corner,$(pair)) \
	    $(HANDOFF_DIR)/iso_tile/iso_tile_$(call view_lib,$(pair)).lib $(call corner_libs,$(call view_corner,$(pair)))) \
	  || status=1; \
	$(foreach level,iso_tile iso_top,$(foreach mode,$(handoff_modes),$(foreach pair,$(view_corners),\
	  $(call check_sdc,$(level),$(mode),$(pair))))) \
	$(PYTHON) scripts/spare_cells.py check iso_tile $(HANDOFF_DIR)/iso_tile/iso_tile_spares.txt $(CHECK_TILE_DEF) \
	  $(TIMING_LEFS) || status=1; \
	$(PYTHON) scripts/spare_cells.py check iso_top $(HANDOFF_DIR)/iso_top/iso_top_spares.txt $(CHECK_TOP_DEF) \
	  $(TIMING_LEFS) $(HANDOFF_DIR)/iso_tile/iso_tile.lef || status=1; \
	if [ $$status -eq 0 ]; then echo "HAND-OFF CHECK PASS"; else echo "HAND-OFF CHECK FAIL"; fi; \
	exit $$status

lef-pins:
	@status=0; \
	$(PYTHON) scripts/lef_pins.py compare $(CHECK_TILE_LEF) $(TILE_RELEASED_PINS) || status=1; \
	$(PYTHON) scripts/lef_pins.py compare $(TOP_LEF) $(TOP_RELEASED_PINS) || status=1; \
	exit $$status
