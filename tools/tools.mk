# Tool invocations for the Makefile. Synthesis is gatesyn, placement and
# routing are laypnr running the OpenROAD-flow-scripts makefile.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

SYNTHESIZER := gatesyn
PLACE_AND_ROUTE := /usr/local/bin/laypnr
PICTURE := openroad

# SYNTHESIS
# Slow-corner Liberty: LVT first, since the first library gives the units
# and the flip-flops; SLVT for the critical paths; the RVT sequential
# library only for the clock gate that the RTL instantiates.
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Weak cells as the platform bars them, every RVT cell, scan and gating
# cells (added later or instantiated), and flip-flops without a scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# $(call synthesize,TOP,OUT_DIR,RTL_FILES,SDC,BLACKBOXES,MACRO_LIBS)
define synthesize
mkdir -p $(2)
SYNTH_FILES="$(3)" SYNTH_SDC="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_MACROS="$(6)" \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_SIZE=300 \
SYNTH_THREADS=$(THREADS) \
$(SYNTHESIZER) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }
grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log || true
endef

# LAYOUT
# The flow's synthesis step is skipped: the netlist and the SDC are copied
# into its results folder, and make is told never to remake them.
# $(call layout,CONFIG,WORK_DIR,DESIGN,NETLIST,SDC,TARGETS)
flow_results = $(abspath $(1))/results/asap7/$(2)/base

define layout
mkdir -p $(call flow_results,$(2),$(3))
cp $(4) $(call flow_results,$(2),$(3))/1_2_yosys.v
cp $(5) $(call flow_results,$(2),$(3))/1_2_yosys.sdc
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(4)) PROJECT_DIR=$(CURDIR) \
  -o $(call flow_results,$(2),$(3))/1_2_yosys.v \
  -o $(call flow_results,$(2),$(3))/1_2_yosys.sdc \
  $(6)
endef

# A DEF of a saved stage, for other tools and for sign-off.
# $(call write_def,ODB,DEF,LEFS...)
define write_def
echo 'read_db $(1); write_def $(2)' > $(2).tcl
$(PLACE_AND_ROUTE) -exit -no_splash $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef
