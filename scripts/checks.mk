include tools/xcheck.mk

# The top layout that the own checks read: release 1.0's, unless these name
# another, such as the ECO's. The slice is always the release's.
ftu_top_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ftu_top.json"))["bench"]["files"]))')
TOP_RTL ?= $(ftu_top_RTL)
TOP_BENCH ?= $(ftu_top_BENCH)
TOP_SYNTH_NETLIST ?= $(BUILD)/ftu_top/synth/ftu_top.v
TOP_DEF ?= $(BUILD)/ftu_top/final/ftu_top.def
TOP_NETLIST ?= $(BUILD)/ftu_top/final/ftu_top.v
TOP_SPEF ?= $(ftu_top_RESULTS)/6_final.spef
TOP_CHAINS ?= $(BUILD)/ftu_top/ftu_top.scan_chains.tsv
TOP_PACKAGE = $(filter %/ftu_pkg.sv,$(TOP_RTL))

CHECK_DIR ?= $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_THREADS ?= 2
TARGET_CHECKS := vt_share hold_buffers chain_report

.PHONY: slice-targets top-targets reset-xcheck reset-xcheck-netlist

# the saved layout of a level at CHECK_STAGE, and its chains
final_def = $(if $(filter ftu_top,$(1)),$(TOP_DEF),$(BUILD)/$(1)/final/$(1).def)
check_def = $(if $(filter final,$(CHECK_STAGE)),$(call final_def,$(1)),$(BUILD)/$(1)/$(CHECK_STAGE).def)
check_chains = $(if $(filter ftu_top,$(1)),$(TOP_CHAINS),$(BUILD)/$(1)/$(1).scan_chains.tsv)

# One check on one level by the open tool. The counts file carries the
# level's figures to the unit report of the level above.
# $(1) check, $(2) level, $(3) extra LEFs, $(4) hardened blocks as master and check name
run_target_check = mkdir -p $(CHECK_DIR)/$(2) && \
  CHECK_LEVEL=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(call check_def,$(2)) \
  CHECK_LEFS="$(LAYOUT_LEFS) $(3)" CHECK_CHAINS=$(call check_chains,$(2)) \
  CHECK_COUNTS=$(CHECK_DIR)/$(2)/$(1).counts \
  $(if $(4),CHECK_BLOCKS="$(word 1,$(4)) $(CHECK_DIR)/$(word 2,$(4))/$(1).counts") \
  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/$(1).tcl > $(CHECK_DIR)/$(2)/$(1).log 2>&1; \
  status=$$?; grep -v '^\[INFO\|^\[WARNING' $(CHECK_DIR)/$(2)/$(1).log; exit $$status

# Every check runs, so that all figures are printed, and the target fails if
# any of them failed or could not run. The top's unit figures need the
# slice's counts, which are measured again quietly. A slice that misses its
# own target fails slice-targets, not the unit report.
slice-targets: slice-$(CHECK_STAGE)
	@status=0; \
	for check in $(TARGET_CHECKS); do \
	  rm -f $(CHECK_DIR)/ftu_slice/$$check.counts; \
	  ( $(call run_target_check,$$check,ftu_slice) ) || status=1; \
	done; \
	exit $$status

top-targets: top-$(CHECK_STAGE) slice-$(CHECK_STAGE)
	@status=0; \
	for check in $(TARGET_CHECKS); do \
	  rm -f $(CHECK_DIR)/ftu_slice/$$check.counts $(CHECK_DIR)/ftu_top/$$check.counts; \
	  ( $(call run_target_check,$$check,ftu_slice) ) > /dev/null; \
	  if [ $$? -gt 1 ]; then \
	    echo "ERROR $$check: the slice's figures could not be measured"; \
	    status=1; \
	    continue; \
	  fi; \
	  ( $(call run_target_check,$$check,ftu_top,$(ftu_slice_DIR)/ftu_slice.lef,ftu_slice ftu_slice) ) || status=1; \
	done; \
	exit $$status

# Four-state reset check of the top, with idle data inputs at zero and then
# unknown. The netlist run takes the top's netlist with the slice's beside it.
XCHECK_TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
XCHECK_SLICE_NETLIST ?= $(BUILD)/ftu_slice/synth/ftu_slice.v
XCHECK_SRAM_MODELS := $(wildcard macros/fakeram*.sv)

# $(1) run name, $(2) sources
xcheck_both = status=0; \
  for idle in zero unknown; do \
    ( $(call run_xcheck,$(CHECK_DIR)/xcheck/$(1)_$$idle,$(2),+idle_data=$$idle) ) || status=1; \
  done; \
  exit $$status

reset-xcheck: $(XCHECK_MODELS)
	@$(call xcheck_both,rtl,$(TOP_RTL) $(wildcard macros/*.sv))

reset-xcheck-netlist: $(XCHECK_MODELS)
	@for netlist in $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST); do \
	  test -r $$netlist || { echo "ERROR reset-xcheck-netlist: cannot read $$netlist"; exit 2; }; \
	done
	@$(call xcheck_both,netlist,$(TOP_PACKAGE) $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST) $(XCHECK_SRAM_MODELS))
