include tools/tools.mk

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

.PHONY: all test synth synth-tile synth-top tile-place tile-abstract top-place check-floorplan early picture cases-check clean-flow

all: tile-place top-place

# SYNTHESIS
synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) constraints/iso_tile.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,iso_tile,$(@D),$(TILE_RTL),constraints/iso_tile.sdc,,)

# The top sees each tile as a black box with the tile's ports.
$(TOP_NETLIST): $(TOP_RTL) constraints/iso_top.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,iso_top,$(@D),$(TOP_RTL),constraints/iso_top.sdc,iso_tile,)

# TILE LAYOUT
# Floorplan, pins, scan flops, power grid, global and detailed placement.
tile-place: $(TILE_PLACED)

$(TILE_PLACED): $(TILE_NETLIST) constraints/iso_tile.sdc $(wildcard flow/iso_tile/* flow/*.tcl)
	rm -rf $(TILE_FLOW)/results $(TILE_FLOW)/logs $(TILE_FLOW)/reports $(TILE_FLOW)/objects
	$(call layout,flow/iso_tile/config.mk,$(TILE_FLOW),iso_tile,$(TILE_NETLIST),constraints/iso_tile.sdc,place)
	$(call write_def,$(TILE_RESULTS)/2_floorplan.odb,$(TILE_RESULTS)/2_floorplan.def)
	$(call write_def,$(TILE_RESULTS)/3_place.odb,$@)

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
	  $(call layout,flow/iso_tile/config.mk,$(TILE_FLOW),iso_tile,$(TILE_NETLIST),constraints/iso_tile.sdc,do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=$(corner))$(newline))

# TOP LAYOUT
top-place: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_NETLIST) $(TILE_LEF) constraints/iso_top.sdc $(wildcard flow/iso_top/* flow/*.tcl)
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	$(call layout,flow/iso_top/config.mk,$(TOP_FLOW),iso_top,$(TOP_NETLIST),constraints/iso_top.sdc,place)
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)

# CHECKS
CELL_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

check-floorplan: $(TILE_PLACED) $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py tile $(TILE_PLACED) flow/iso_tile/config.mk $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py top $(TOP_PLACED) flow/iso_top/config.mk $(CELL_LEFS) $(TILE_LEF)

early: $(TILE_PLACED) $(TOP_PLACED)
	signoff run signoff/iso_tile.toml --early $(TILE_PLACED) --out build/signoff/iso_tile.early -j $(THREADS)
	signoff run signoff/iso_top.toml --early $(TOP_PLACED) --out build/signoff/iso_top.early -j $(THREADS)

clean-flow:
	rm -rf $(TILE_FLOW)/* $(TOP_FLOW)/*

# PICTURES
CELL_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(CELL_LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS)

picture: $(TILE_PLACED)
	QT_QPA_PLATFORM=offscreen LEFS="$(PICTURE_LEFS)" DEF=$(TILE_PLACED) IMAGE=build/tile_place.png \
	  $(PICTURE) -exit -no_splash scripts/layout_picture.tcl > build/tile_place.png.log 2>&1

# TESTS
# The model's own tests, the committed cases against a fresh generation,
# the sign-off command's source checks, the tile and top placed, the early
# constraint checks and the floorplan checks.
SIGNOFF_CI := build/signoff

cases-check:
	$(PYTHON) tests/gen_cases.py --cases build/cases > build/cases.log
	diff -r -x '*.log' tests/cases build/cases

test: cases-check
	$(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/iso_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/iso_top.ci -j $(THREADS)
	signoff run signoff/iso_tile.toml --only lock,design --out $(SIGNOFF_CI)/iso_tile.ci -j $(THREADS)
	$(MAKE) --no-print-directory tile-place top-place
	$(MAKE) --no-print-directory early check-floorplan
