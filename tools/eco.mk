# The ECO runs on the release's routed top with the stock flow's make and
# the layout tool, in a work folder of its own and at a fixed thread count.
ECO_THREADS := 8

# $(1) work folder, $(2) synthesis netlist, $(3) targets and variables
run_eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ftu_top/config.mk WORK_HOME=$(1) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" PRE_FILLCELL_TCL=$(CURDIR)/tools/eco_route_repair.tcl \
  HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl \
  SYNTH_NETLIST_FILES=$(2) $(3)

# one ECO script in the flow's environment, its log in the work folder's logs
# $(1) work folder, $(2) synthesis netlist, $(3) script, $(4) log name, $(5) variables
run_eco_script = $(call run_eco_flow,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4) $(5)) > /dev/null || \
  { tail -20 $(1)/logs/asap7/ftu_top/base/$(4).log; false; }
