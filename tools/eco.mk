# A metal-only ECO as a flow variant of its own, which starts from a
# released results folder and a patch. None of the flow's earlier stages
# runs, so no netlist is copied in.
# $(call eco_layout,CONFIG,WORK_DIR,START,PATCH,VARIANT,TARGETS)
define eco_layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(5) \
  OPENROAD_EXE=$(PLACE_AND_ROUTE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(3))/6_final.v PROJECT_DIR=$(CURDIR) \
  ECO_START=$(abspath $(3)) ECO_PATCH=$(abspath $(4)) \
  $(6)
endef
