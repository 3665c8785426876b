FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES := func shift capture
FLAT_THREADS ?= 1

# the final layouts of both levels, and the slice's views
FLAT_TOP_NETLIST ?= $(TOP_NETLIST)
FLAT_BLOCK_NETLIST ?= $(BUILD)/ftu_slice/final/ftu_slice.v
FLAT_TOP_SPEF ?= $(TOP_SPEF)
FLAT_BLOCK_SPEF ?= $(BUILD)/ftu_slice/results/asap7/ftu_slice/base/6_final.spef
FLAT_VIEW_SS ?= $(BUILD)/ftu_slice/ftu_slice_slow.lib
FLAT_VIEW_FF ?= $(BUILD)/ftu_slice/ftu_slice_fast.lib

.PHONY: flat-timing

# One mode at one corner, in a session of its own, since the generated
# clocks' latencies of several corners mix in one session.
# $(1) mode, $(2) corner (SS or FF)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) TIMING_ROLE=$(if $(filter SS,$(2)),slow,fast) \
  FLAT_TOP=ftu_top FLAT_BLOCK=ftu_slice \
  FLAT_LIBS="$(call cell_libs,$(2)) $(SRAM_VIEWS)" FLAT_BLOCK_VIEW="$(FLAT_VIEW_$(2))" \
  FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_BLOCK_NETLIST="$(FLAT_BLOCK_NETLIST)" \
  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_BLOCK_SPEF="$(FLAT_BLOCK_SPEF)" \
  FLAT_SDC=constraints/ftu_top_$(1).sdc FLAT_CONSTRAINTS=$(FLAT_DIR)/$(1)_$(2).sdc \
  FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt FLAT_SUMMARY=$(FLAT_DIR)/$(1)_$(2).line \
  $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
  > $(FLAT_DIR)/$(1)_$(2).log 2>&1

# Each mode runs at both corners side by side. The target fails on negative
# slack in any session and on a session that did not finish, whose line in
# the summary then says so.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.line $(FLAT_DIR)/*.log $(FLAT_DIR)/*.sdc
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  start=$$(date +%s); \
	  $(call flat_session,$${mode},SS) & slow=$$!; \
	  $(call flat_session,$${mode},FF) & fast=$$!; \
	  wait $$slow; slow=$$?; \
	  wait $$fast; fast=$$?; \
	  echo "flat timing $$mode: SS exit $$slow, FF exit $$fast, $$(( $$(date +%s) - start )) s"; \
	  [ $$slow -eq 0 ] && [ $$fast -eq 0 ] || status=1; \
	done; \
	{ \
	  printf '%-12s %24s %24s %16s %16s %16s %16s %16s\n' "" "all paths, setup (ps)" "all paths, hold (ps)" \
	    "inside top" "top to slice" "slice to top" "inside slice" "slice skew (ps)"; \
	  printf '%-8s %-3s %7s %9s %5s %7s %9s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s\n' mode cnr \
	    WNS TNS fail WNS TNS fail setup hold setup hold setup hold setup hold min max; \
	  for mode in $(FLAT_MODES); do \
	    for corner in SS FF; do \
	      cat $(FLAT_DIR)/$${mode}_$$corner.line 2>/dev/null || \
	        { printf '%-8s %-3s did not finish, see %s\n' $$mode $$corner $${mode}_$$corner.log; status=1; }; \
	    done; \
	  done; \
	  [ $$status -eq 0 ] && echo "flat timing: PASS" || echo "flat timing: FAIL"; \
	} > $(FLAT_DIR)/summary.rpt; \
	cat $(FLAT_DIR)/summary.rpt; \
	exit $$status
