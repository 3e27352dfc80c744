# Tool invocations for the Makefile. Synthesis is gatesyn, placement and
# routing are laypnr running the OpenROAD-flow-scripts makefile.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

# Every layout step runs at this thread count, whatever THREADS is, since
# a layout is only known to repeat exactly at the thread count that built it.
LAYOUT_THREADS := 8

SYNTHESIZER := gatesyn
PLACE_AND_ROUTE := /usr/local/bin/laypnr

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
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(4)) PROJECT_DIR=$(CURDIR) \
  -o $(call flow_results,$(2),$(3))/1_2_yosys.v \
  -o $(call flow_results,$(2),$(3))/1_2_yosys.sdc \
  $(6)
endef

# A DEF of a saved stage, for other tools and for sign-off.
# $(call write_def,ODB,DEF,LEFS...)
define write_def
echo 'read_db $(1); write_def $(2)' > $(2).tcl
$(PLACE_AND_ROUTE) -exit -no_splash -threads $(LAYOUT_THREADS) $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# CHECKS
# Equivalence and simulation for the project's own checks, with at most
# three threads each.
EQUIVALENCE := eqcheck
SIMULATOR := poppy
CHECK_THREADS ?= 3
EQUIV_BUDGET_S ?= 600

# The netlist of a saved stage, whole and as a copy without PORTS.
# $(call write_netlist,ODB,NETLIST,COPY,PORTS)
define write_netlist
mkdir -p $(dir $(2)) $(dir $(3))
ODB=$(1) NETLIST=$(2) COPY=$(3) DROP_PORTS="$(4)" \
  $(PLACE_AND_ROUTE) -exit -no_splash -threads 1 scripts/write_netlist.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

# Reference from the RTL without PORTS, hints from synthesis, and the job
# from equiv_job.yaml. An x of the RTL (a default arm, an undriven bit) is
# a don't-care only when the reference's findings name one. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. Only exit 0 is a pass.
# $(call equivalence,TOP,RTL_FILES,WORK_DIR,PORTS,STAGES)
define equivalence
rm -rf $(3)/in/ref.v $(3)/in/ref.v.boxes $(3)/in/ref.findings $(3)/in/stages $(3)/job.yaml $(3)/report.json
mkdir -p $(3)/in
$(SYNTHESIZER) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(4)) \
  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(2) > $(3)/ref.log 2>&1 \
  || { tail -20 $(3)/ref.log; exit 1; }
! grep '^stop ' $(3)/in/ref.findings
cp -r $(5) $(3)/in/stages
libs=$$(printf "'%s', " $(SLOW_LIBS)); golden_x=free; \
  grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.findings && golden_x=dont_care; \
  sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|[$${libs%, }]|" -e "s|@GOLDEN_X@|$$golden_x|" \
    -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(3)/job.yaml
cd $$(realpath $(3)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log || tail -5 run.log; exit $$status; }
endef

# Four-state simulation from X, with the kit's cells and no timing. The
# bench prints its own verdict and stops with an error on a miss.
# $(call simulate,TOP,FILES,LOG,PLUSARGS)
define simulate
mkdir -p $(dir $(3))
$(SIMULATOR) sim --top $(1) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  $(2) $(4) > $(3) 2>&1; status=$$?; grep -vE '^[^ ]+:[0-9]+: (warning|note)' $(3) | tail -n 40; exit $$status
endef

# Options of a simulation that starts every register and memory under
# MODULE from random values drawn with SEED, in two states.
# $(call random_start,SEED,MODULE)
random_start = --two-state=random:$(1) --two-state-module $(2)

# A Tcl script of OpenROAD commands in the router's timer. Only the
# script's own lines are printed, and the log keeps the rest. It is one
# shell command, so that a caller can run every corner before failing.
# $(call timer,SCRIPT,LOG,VARIABLES)
timer = mkdir -p $(dir $(2)) && ( $(3) $(PLACE_AND_ROUTE) -exit -no_splash -threads $(CHECK_THREADS) $(1) \
  > $(2) 2>&1; status=$$?; grep -vE '^(read |wrote |generated-by|\[INFO|\[WARNING)' $(2); exit $$status )
