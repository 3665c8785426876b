BUILD := $(CURDIR)/build
NUM_CORES ?= 8

include tools/flow.mk

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-check
.PHONY: top-synth top-floorplan top-place top-check

# sources of each level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SRAM_VIEWS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# a stage runs again only when the content of its inputs changes. Its stamp
# holds the checksum of those inputs, and a later stage lists that stamp
# among its own inputs.
# $(1) stamp, $(2) input files, $(3) commands
define stage
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(notdir $(basename $(1))) is up to date"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  ( $(3) ) && echo $$sum > $(1) && \
	  echo "$(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

# per level: stamps, inputs and results
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL := $(call design_files,$(1))
$(1)_RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_SDC := $(wildcard constraints/$(1)_*.sdc)
$(1)_FLOW := flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) flow/plan.tcl flow/taps.tcl \
  flow/scan_swap.tcl flow/parasitics.tcl tools/flow.mk
$(1)_PLACE := flow/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl flow/image.tcl
$(1)_CTS := flow/cts_prepare.tcl flow/cts_repair.tcl flow/modes.tcl flow/clock_report.tcl tools/hold_repair.tcl
$(1)_ROUTE := flow/route_prepare.tcl flow/route_report.tcl flow/modes.tcl flow/clock_report.tcl \
  flow/test_limits.tcl flow/route_check.tcl tools/route_repair.tcl tools/hold_repair.tcl
$(1)_FINAL := flow/final_timing.tcl flow/modes.tcl flow/clock_report.tcl
endef
$(eval $(call level_rules,ftu_slice))
$(eval $(call level_rules,ftu_top))

# pictures and the floorplan check, by the open tool from DEF
# $(1) DEF, $(2) picture, $(3) LEF views of hardened blocks
draw_image = IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_LEFS="$(LAYOUT_LEFS) $(3)" \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(2:.png=.log) 2>&1

# $(1) level, $(2) stage, $(3) DEF, $(4) chain file or nothing, $(5) LEF views of hardened blocks,
# $(6) their chain file
check_floorplan = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(LAYOUT_LEFS) $(5)" \
  $(if $(4),CHECK_CHAINS=$(4)) $(if $(6),CHECK_BLOCK_CHAINS=$(6)) openroad -no_splash -exit scripts/check_floorplan.tcl

# slice
slice-synth:
	$(call stage,$(ftu_slice_DIR)/synth.sum,designs/ftu_slice.json $(ftu_slice_RTL) $(ftu_slice_SDC) tools/synth.tcl tools/flow.mk,\
	  $(call run_synthesis,ftu_slice,$(ftu_slice_DIR)/synth,constraints/ftu_slice_func.sdc,$(ftu_slice_RTL),$(SRAM_VIEWS)))

slice-floorplan: slice-synth
	$(call stage,$(ftu_slice_DIR)/floorplan.sum,$(ftu_slice_DIR)/synth/ftu_slice.v $(ftu_slice_SDC) $(ftu_slice_FLOW),\
	  $(call run_orfs,ftu_slice,do-yosys do-1_synth do-floorplan))

slice-place: slice-floorplan
	$(call stage,$(ftu_slice_DIR)/place.sum,$(ftu_slice_DIR)/floorplan.sum $(ftu_slice_PLACE),\
	  $(call run_orfs,ftu_slice,do-place) && \
	  $(call write_def,ftu_slice,$(ftu_slice_RESULTS)/2_floorplan.odb,$(ftu_slice_DIR)/floorplan.def) && \
	  $(call write_def,ftu_slice,$(ftu_slice_RESULTS)/3_place.odb,$(ftu_slice_DIR)/place.def) && \
	  cp $(ftu_slice_RESULTS)/scan_chains.tsv $(ftu_slice_DIR)/ftu_slice.scan_chains.tsv && \
	  $(call report_place,ftu_slice,$(ftu_slice_RESULTS)/3_place.odb,constraints/ftu_slice_func.sdc,$(SRAM_VIEWS)) && \
	  $(call draw_image,$(ftu_slice_DIR)/place.def,$(ftu_slice_DIR)/place.png))

# clock tree, routing and the final layout of either level, each stage
# restarting from the database that the one before it saved
# $(1) level, $(2) target prefix, $(3) LEF views of hardened blocks, $(4) their GDS
define layout_stages
.PHONY: $(2)-cts $(2)-route $(2)-final
$(2)-cts: $(2)-place
	$$(call stage,$$($(1)_DIR)/cts.sum,$$($(1)_DIR)/place.sum $$($(1)_CTS),\
	  $$(call run_orfs,$(1),do-cts) && \
	  $$(call write_def,$(1),$$($(1)_RESULTS)/4_cts.odb,$$($(1)_DIR)/cts.def) && \
	  $$(call stage_figures,$(1),cts))

$(2)-route: $(2)-cts
	$$(call stage,$$($(1)_DIR)/grt.sum,$$($(1)_DIR)/cts.sum $$($(1)_ROUTE),\
	  $$(call run_orfs,$(1),do-5_1_grt) && \
	  $$(call stage_figures,$(1),grt))
	$$(call stage,$$($(1)_DIR)/route.sum,$$($(1)_DIR)/grt.sum,\
	  $$(call run_orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) && \
	  $$(call write_def,$(1),$$($(1)_RESULTS)/5_route.odb,$$($(1)_DIR)/route.def) && \
	  $$(call stage_figures,$(1),route) && \
	  $$(call route_figures,$(1)) && \
	  $$(call draw_image,$$($(1)_DIR)/route.def,$$($(1)_DIR)/route.png,$(3)))

$(2)-final: $(2)-route
	$$(call stage,$$($(1)_DIR)/final.sum,$$($(1)_DIR)/route.sum $$($(1)_FINAL) $(4),\
	  $$(call run_orfs,$(1),do-finish do-gds) && \
	  mkdir -p $$($(1)_DIR)/final && \
	  cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final/$(1).def && \
	  cp $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/final/$(1).gds && \
	  cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final/$(1).v && \
	  $$(call stage_figures,$(1),final))
endef

$(eval $(call layout_stages,ftu_slice,slice,))

# The views that the top reads come from the routed slice, each corner in a
# session of its own and from an SDC without driving cells, whose delay would
# otherwise be counted into every arc of the view.
slice-abstract: slice-route
	$(call stage,$(ftu_slice_DIR)/abstract.sum,$(ftu_slice_DIR)/route.sum flow/abstract.tcl flow/modes.tcl tools/flow.mk,\
	  grep -v set_driving_cell constraints/ftu_slice_func.sdc > $(ftu_slice_DIR)/abstract.sdc && \
	  $(call write_abstract,ftu_slice,$(ftu_slice_RESULTS)/5_route.odb,$(ftu_slice_DIR)/abstract.sdc,$(SRAM_VIEWS)))

slice-check: slice-place
	$(call check_floorplan,ftu_slice,floorplan,$(ftu_slice_DIR)/floorplan.def)
	$(call check_floorplan,ftu_slice,place,$(ftu_slice_DIR)/place.def,$(ftu_slice_DIR)/ftu_slice.scan_chains.tsv)

# top, with the slices as hardened blocks
SLICE_VIEWS := $(ftu_slice_DIR)/ftu_slice_slow.lib
SLICE_LEF := $(ftu_slice_DIR)/ftu_slice.lef
SLICE_GDS := $(ftu_slice_DIR)/final/ftu_slice.gds

top-synth: slice-abstract
	$(call stage,$(ftu_top_DIR)/synth.sum,designs/ftu_top.json $(ftu_top_RTL) $(ftu_top_SDC) $(SLICE_VIEWS) tools/synth.tcl tools/flow.mk,\
	  $(call run_synthesis,ftu_top,$(ftu_top_DIR)/synth,constraints/ftu_top_func.sdc,$(ftu_top_RTL),$(SRAM_VIEWS) $(SLICE_VIEWS),ftu_slice))

include tools/equiv.mk

top-floorplan: top-synth
	$(call stage,$(ftu_top_DIR)/floorplan.sum,$(ftu_top_DIR)/synth/ftu_top.v $(ftu_top_SDC) $(ftu_top_FLOW) $(ftu_slice_DIR)/abstract.sum,\
	  $(call run_orfs,ftu_top,do-yosys do-1_synth do-floorplan))

top-place: top-floorplan
	$(call stage,$(ftu_top_DIR)/place.sum,$(ftu_top_DIR)/floorplan.sum $(ftu_top_PLACE),\
	  $(call run_orfs,ftu_top,do-place) && \
	  $(call write_def,ftu_top,$(ftu_top_RESULTS)/2_floorplan.odb,$(ftu_top_DIR)/floorplan.def) && \
	  $(call write_def,ftu_top,$(ftu_top_RESULTS)/3_place.odb,$(ftu_top_DIR)/place.def) && \
	  cp $(ftu_top_RESULTS)/scan_chains.tsv $(ftu_top_DIR)/ftu_top.scan_chains.tsv && \
	  $(call report_place,ftu_top,$(ftu_top_RESULTS)/3_place.odb,constraints/ftu_top_func.sdc,$(SRAM_VIEWS) $(SLICE_VIEWS)) && \
	  $(call draw_image,$(ftu_top_DIR)/place.def,$(ftu_top_DIR)/place.png,$(SLICE_LEF)))

$(eval $(call layout_stages,ftu_top,top,$(SLICE_LEF),$(SLICE_GDS)))
top-final: slice-final

# The top's floorplan and placed layout with its chains. A layout changed
# after routing, such as the ECO's, is checked at its final DEF alone, with
# TOP_CHECK_FLOORPLAN empty.
TOP_CHECK_FLOORPLAN ?= $(ftu_top_DIR)/floorplan.def
TOP_CHECK_STAGE ?= place
TOP_CHECK_DEF ?= $(ftu_top_DIR)/place.def

top-check: top-place
	$(if $(TOP_CHECK_FLOORPLAN),$(call check_floorplan,ftu_top,floorplan,$(TOP_CHECK_FLOORPLAN),,$(SLICE_LEF)))
	$(call check_floorplan,ftu_top,$(TOP_CHECK_STAGE),$(TOP_CHECK_DEF),$(TOP_CHAINS),$(SLICE_LEF),$(ftu_slice_DIR)/ftu_slice.scan_chains.tsv)
include scripts/checks.mk
include scripts/latency.mk
include scripts/scan.mk
include scripts/flat.mk
include scripts/ir.mk
include scripts/signoff.mk
include scripts/eco_signoff.mk
include scripts/handoff.mk
include scripts/eco.mk

# function, early sign-off and the continuous-integration set
.PHONY: model-check slice-function top-function slice-early top-early ci

model-check:
	python3 model/ftu_model.py --self-test
	python3 model/gen_cases.py --check

slice-function:
	signoff run signoff/ftu_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ftu_slice.function

top-function:
	signoff run signoff/ftu_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ftu_top.function

slice-early: slice-place
	signoff run signoff/ftu_slice.toml --early $(ftu_slice_DIR)/place.def

top-early: top-place
	signoff run signoff/ftu_top.toml --early $(ftu_top_DIR)/place.def

# CI runs the function checks, which read only the RTL, beside the flow and
# the layout checks. Each list runs in its order, and its output follows once
# it ends. The layout checks run one at a time, which keeps the router's
# checks of both levels within the memory.
# $(1) name, $(2) targets
ci_list = $(MAKE) --no-print-directory $(2) > $(BUILD)/ci/$(1).log 2>&1; echo $$? > $(BUILD)/ci/$(1).status
ci_report = for list in $(1); do \
    sed "s/^/$$list: /" $(BUILD)/ci/$$list.log; \
    echo "$$list: exit $$(cat $(BUILD)/ci/$$list.status)"; \
  done; \
  for list in $(1); do [ "$$(cat $(BUILD)/ci/$$list.status)" = 0 ] || exit 1; done

# The ECO's function checks read only its patched sources and run in a list
# of their own. Its layout follows the release top's in the layout list.
CI_FUNCTION := model-check reset-xcheck slice-function top-function
CI_ECO_FUNCTION := eco-function
CI_LAYOUT := slice-check slice-final slice-layout-check slice-equiv slice-early slice-targets \
  top-check top-final top-layout-check top-equiv top-early top-targets ci-own \
  eco-route eco-chains eco-layout-check eco-equiv eco-ci-own

ci:
	@mkdir -p $(BUILD)/ci && rm -f $(BUILD)/ci/*
	@( $(call ci_list,function,$(CI_FUNCTION)) ) & \
	  ( $(call ci_list,eco-function,$(CI_ECO_FUNCTION)) ) & \
	  ( $(call ci_list,layout,$(CI_LAYOUT)) ); \
	  wait; \
	  $(call ci_report,function eco-function layout)

# The README's pictures. The top's is the placement of release 1.2, the ECO
# of the top, drawn from its final DEF with the slices' placement inside them
# and the M8 supply straps as centre lines, so that the cells stay visible.
# The slice's is drawn from its routed layout without signal wires, at 0.3 um
# a pixel with its M5 straps.
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: picture
picture: eco-route slice-final
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/picture_place.py --def $(ECO_DIR)/final/ftu_top.def \
	  --block-def $(ftu_slice_DIR)/final/ftu_slice.def --lef $(LAYOUT_LEFS) $(SLICE_LEF) \
	  --straps M8 --resolution 0.5 --out doc/images/ftu_top_place.png > $(ECO_DIR)/picture.log 2>&1
	IMAGE_DEF=$(ftu_slice_DIR)/final/ftu_slice.def IMAGE_FILE=$(ftu_slice_DIR)/picture.png IMAGE_RESOLUTION=0.3 \
	  IMAGE_HIDDEN_LAYERS="M1 M2 M3 M4 V1 V2 V3 V4" \
	  IMAGE_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(ftu_slice_DIR)/picture.log 2>&1
	cp $(ftu_slice_DIR)/picture.png doc/images/ftu_slice_route.png

# slack in every mode and corner and the router's checks on the final layout
.PHONY: slice-layout-check top-layout-check
slice-layout-check: slice-final
	signoff run signoff/ftu_slice.toml --only slack,routing --out build/signoff/ftu_slice.layout

top-layout-check: top-final
	signoff run signoff/ftu_top.toml --only slack,routing --out build/signoff/ftu_top.layout
