# Release 1.2 changes the top alone, by an ECO on release 1.0's routed top.
# Its sign-off and own checks read the layout and the patched sources that
# the ECO stages write under ECO_LAYOUT_DIR, with the release's slices, and
# keep their results under ECO_CHECK_DIR.
ECO_LAYOUT_DIR ?= $(BUILD)/ftu_top_eco
ECO_BUILD_TARGET ?= eco-route
ECO_CHECK_DIR ?= $(BUILD)/checks_eco
ECO_OWN_DIR := $(ECO_CHECK_DIR)/own
ECO_SIGNOFF_CONFIG := signoff/ftu_top_eco.toml
ECO_REPORT := $(BUILD)/signoff/ftu_top_eco/report.json

# the ECO's files
ECO_TOP_RTL = $(addprefix $(ECO_LAYOUT_DIR)/src/,$(ftu_top_RTL))
ECO_TOP_BENCH = $(addprefix $(ECO_LAYOUT_DIR)/src/,$(ftu_top_BENCH))
ECO_TOP_SYNTH = $(ECO_LAYOUT_DIR)/synth/ftu_top.v
ECO_TOP_DEF = $(ECO_LAYOUT_DIR)/final/ftu_top.def
ECO_TOP_FINAL = $(ECO_LAYOUT_DIR)/final/ftu_top.v
ECO_TOP_SPEF = $(ECO_LAYOUT_DIR)/results/asap7/ftu_top/base/6_final.spef
ECO_TOP_CHAINS = $(ECO_LAYOUT_DIR)/ftu_top.scan_chains.tsv
ECO_INPUTS = $(ECO_TOP_RTL) $(ECO_TOP_BENCH) $(ECO_TOP_SYNTH) $(ECO_TOP_DEF) $(ECO_TOP_FINAL) \
  $(ECO_TOP_SPEF) $(ECO_TOP_CHAINS)

# the own checks' variables for the ECO layout, which has no floorplan or
# placed DEF of its own
ECO_CHECK_VARIABLES = TOP_RTL="$(ECO_TOP_RTL)" TOP_BENCH="$(ECO_TOP_BENCH)" \
  TOP_SYNTH_NETLIST=$(ECO_TOP_SYNTH) TOP_DEF=$(ECO_TOP_DEF) TOP_NETLIST=$(ECO_TOP_FINAL) \
  TOP_SPEF=$(ECO_TOP_SPEF) TOP_CHAINS=$(ECO_TOP_CHAINS) \
  TOP_CHECK_FLOORPLAN= TOP_CHECK_STAGE=final TOP_CHECK_DEF=$(ECO_TOP_DEF) \
  CHECK_DIR=$(ECO_CHECK_DIR) SCAN_DIR=$(ECO_CHECK_DIR)/scan FLAT_DIR=$(ECO_CHECK_DIR)/flat \
  IR_DIR=$(ECO_CHECK_DIR)/ir

# The own checks of the top, each under a key of its own in signoff/pending.
# The slice is the release's and is not checked again.
ECO_OWN_CHECKS := eco_floorplan:top-check eco_slvt_share+eco_hold_buffers+eco_chain_report:top-targets \
  eco_reset_xcheck:reset-xcheck eco_reset_xcheck:reset-xcheck-netlist eco_scan_shift:scan-shift \
  eco_flat_timing:flat-timing eco_ir_drop:ir eco_latency:latency

.PHONY: eco-signoff eco-own-checks eco-function eco-layout-check eco-ci-own

eco-signoff: $(ECO_BUILD_TARGET) slice-final slice-abstract
	-signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-own-checks: $(ECO_BUILD_TARGET) top-final slice-abstract
	@for input in $(ECO_INPUTS); do \
	  test -r $$input || { echo "ERROR eco-own-checks: cannot read $$input"; exit 2; }; \
	done
	@$(call run_own_checks,$(ECO_OWN_CHECKS),$(ECO_OWN_DIR),$(ECO_CHECK_VARIABLES))

# the ECO's function checks, and its slack and routing, as CI runs them
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ftu_top_eco.function

eco-layout-check: $(ECO_BUILD_TARGET) slice-final slice-abstract
	signoff run $(ECO_SIGNOFF_CONFIG) --only slack,routing --out build/signoff/ftu_top_eco.layout

# the own checks that CI runs on the ECO layout
ECO_CI_OWN_CHECKS := eco_latency:latency eco_scan_shift:scan-shift eco_flat_timing:flat-timing

eco-ci-own: $(ECO_BUILD_TARGET) top-final slice-abstract
	@$(call run_own_checks,$(ECO_CI_OWN_CHECKS),$(ECO_OWN_DIR),$(ECO_CHECK_VARIABLES))

# Release 1.2's hand-off holds release 1.0's slice and the ECO's top, in a
# folder of its own beside release 1.0's, with its own manifest.
ECO_HANDOFF_VARIABLES = $(ECO_CHECK_VARIABLES) HANDOFF_DIR=$(BUILD)/handoff-1.2 \
  HANDOFF_WORK=$(BUILD)/handoff-1.2-work HANDOFF_TOP_ODB=$(ECO_LAYOUT_DIR)/final/ftu_top.odb \
  HANDOFF_TOP_GDS=$(ECO_LAYOUT_DIR)/final/ftu_top.gds

.PHONY: handoff eco-handoff
eco-handoff: $(ECO_BUILD_TARGET) top-final slice-abstract
	@$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARIABLES)

handoff: handoff-views eco-handoff
