include tools/handoff.mk

# The hand-off of release 1.0 by default. Release 1.2's (eco-handoff) names
# its own folders and the ECO's top layout in these variables, and in the
# own checks' TOP_* variables.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_TOP_ODB ?= $(ftu_top_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(BUILD)/ftu_top/final/ftu_top.gds
HANDOFF_PARTS := $(HANDOFF_WORK)/manifest
HANDOFF_LEVELS := ftu_slice ftu_top
HANDOFF_MODES := func shift capture
HANDOFF_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
HANDOFF_THREADS ?= 1

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-abstract
.PHONY: handoff-shift-edges handoff-scan handoff-ir handoff-manifest handoff-views

# A view target starts its part of the manifest afresh, and every file that
# it makes adds a row: file, view, level, corner or mode, and the target.
# $(1) file under the hand-off folder, $(2) view, $(3) level, $(4) corner or mode
manifest_start = mkdir -p $(HANDOFF_PARTS) && rm -f $(HANDOFF_PARTS)/$@.tsv
manifest_row = { test -s $(HANDOFF_DIR)/$(1) || { echo "ERROR $@: $(1) was not made"; exit 1; }; \
  printf '%s\t%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" "$(4)" "$@" >> $(HANDOFF_PARTS)/$@.tsv; }

# layouts and netlists
handoff-gds: top-final
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/gds
	cp $(BUILD)/ftu_slice/final/ftu_slice.gds $(HANDOFF_DIR)/gds/ftu_slice.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gds/ftu_top.gds
	@$(call manifest_row,gds/ftu_top.gds,GDS with the slices merged,ftu_top,-)
	@$(call manifest_row,gds/ftu_slice.gds,GDS,ftu_slice,-)

# The unit's netlist holds the slice's module ahead of the top's, so that
# a simulator or timer reads the whole unit from one file.
handoff-netlist: top-final
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/netlist
	cp $(BUILD)/ftu_slice/final/ftu_slice.v $(HANDOFF_DIR)/netlist/
	cp $(TOP_NETLIST) $(HANDOFF_DIR)/netlist/ftu_top.v
	cat $(BUILD)/ftu_slice/final/ftu_slice.v $(TOP_NETLIST) > $(HANDOFF_DIR)/netlist/ftu_unit.v
	@$(call manifest_row,netlist/ftu_slice.v,final netlist,ftu_slice,-)
	@$(call manifest_row,netlist/ftu_top.v,final netlist with the slices as cells,ftu_top,-)
	@$(call manifest_row,netlist/ftu_unit.v,final netlists of both levels,ftu_top,-)

# parasitics of each level from its final database
handoff-spef: top-final
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_WORK)
	@$(call write_spef_views,$(HANDOFF_WORK)/ftu_slice_spef.log,$(ftu_slice_RESULTS)/6_final.odb,\
	  $(HANDOFF_DIR)/spef/ftu_slice_slow.spef $(HANDOFF_DIR)/spef/ftu_slice_fast.spef)
	@$(call write_spef_views,$(HANDOFF_WORK)/ftu_top_spef.log,$(HANDOFF_TOP_ODB),\
	  $(HANDOFF_DIR)/spef/ftu_top_slow.spef $(HANDOFF_DIR)/spef/ftu_top_fast.spef)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,\
	  $(call manifest_row,spef/$(level)_$(corner).spef,SPEF,$(level),$(corner)) && )) true

# constraints
# Each mode is read at each corner as sign-off reads it, on the final layout
# with its extracted wires, and written out with every helper call resolved.
# The port budgets then name the register that stands at the mean clock
# arrival at that corner, which differs between corners.
HANDOFF_LEFS = $(LAYOUT_LEFS) $(if $(filter ftu_top,$(1)),$(SLICE_LEF))
HANDOFF_CORNER_LIBS = $(call cell_libs,$(2)) $(SRAM_VIEWS) \
  $(if $(filter ftu_top,$(1)),$(BUILD)/ftu_slice/ftu_slice_$(if $(filter SS,$(2)),slow,fast).lib)
# $(1) level, $(2) corner (SS or FF), $(3) corner name, $(4) mode
handoff_sdc = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_CORNER_LIBS)" TIMING_ROLE=$(3) \
  HANDOFF_DEF=$(call final_def,$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef \
  HANDOFF_SDC=constraints/$(1)_$(4).sdc HANDOFF_OUT=$(HANDOFF_DIR)/sdc/$(1)_$(4)_$(3).sdc \
  openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
  > $(HANDOFF_WORK)/$(1)_$(4)_$(3)_sdc.log 2>&1

# $(1) level, $(2) mode, $(3) corner name, $(4) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: handoff-spef slice-abstract
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	@rm -f $$@
	@$$(call handoff_sdc,$(1),$(4),$(3),$(2)) || \
	  { grep -h "ERROR\|Error" $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log; exit 1; }
	@if grep -h "^\[WARNING STA" $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log | grep -v "STA-1212"; then \
	  rm -f $$@; exit 1; fi
	@echo "constraints of $(1) in $(2) at $(3) written"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),slow,SS))$(eval $(call handoff_sdc_rule,$(level),$(mode),fast,FF))))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,slow fast,$(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))

handoff-sdc: $(HANDOFF_SDC_FILES)
	@$(manifest_start)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	  $(call manifest_row,sdc/$(level)_$(mode)_$(corner).sdc,SDC as sign-off reads it,$(level),$(mode) $(corner)) && ))) true

# abstracts
# The slice's views are those that the top was built with. The top's come
# from its final database, each corner in a session of its own and from
# its functional constraints without driving cells, as for the slice.
HANDOFF_TOP_ABSTRACT_SDC = $(HANDOFF_WORK)/ftu_top_abstract.sdc
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
TOP_VIEW_LIBS = $(SRAM_VIEWS) $(BUILD)/ftu_slice/ftu_slice_$(1).lib
handoff-abstract: top-final slice-abstract
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_WORK)
	grep -v set_driving_cell constraints/ftu_top_func.sdc > $(HANDOFF_TOP_ABSTRACT_SDC)
	@rm -rf $(HANDOFF_VIEWS) && mkdir -p $(HANDOFF_VIEWS)
	@$(call handoff_abstract,SS,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_ABSTRACT_SDC),$(call TOP_VIEW_LIBS,slow),slow,lef) & slow=$$!; \
	$(call handoff_abstract,TT,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_ABSTRACT_SDC),$(call TOP_VIEW_LIBS,typical),typical) & typical=$$!; \
	$(call handoff_abstract,FF,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_ABSTRACT_SDC),$(call TOP_VIEW_LIBS,fast),fast) & fast=$$!; \
	status=0; \
	for job in $$slow $$typical $$fast; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { grep -h "ERROR\|Error" $(HANDOFF_VIEWS)/abstract_*.log; exit 1; }
	cp $(BUILD)/ftu_slice/ftu_slice.lef $(HANDOFF_VIEWS)/ftu_top.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,slow typical fast,$(BUILD)/ftu_slice/ftu_slice_$(corner).lib $(HANDOFF_VIEWS)/ftu_top_$(corner).lib) \
	  $(HANDOFF_DIR)/lib/
	@$(foreach level,$(HANDOFF_LEVELS),\
	  $(call manifest_row,lef/$(level).lef,LEF abstract,$(level),-) && \
	  $(foreach corner,slow typical fast,$(call manifest_row,lib/$(level)_$(corner).lib,Liberty,$(level),func $(corner)) && )) true

# scan
# The chain report traces every chain on the final layouts and gives the
# unit's share of flops on each shift edge.
handoff-shift-edges: CHECK_STAGE = final
handoff-shift-edges: top-final
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/reports
	@rm -f $(CHECK_DIR)/ftu_slice/chain_report.counts $(CHECK_DIR)/ftu_top/chain_report.counts
	@( $(call run_target_check,chain_report,ftu_slice) ) > $(HANDOFF_DIR)/reports/ftu_slice_chain_report.txt; \
	status=$$?; cat $(HANDOFF_DIR)/reports/ftu_slice_chain_report.txt; [ $$status -eq 0 ]
	@( $(call run_target_check,chain_report,ftu_top,$(ftu_slice_DIR)/ftu_slice.lef,ftu_slice ftu_slice) ) \
	  > $(HANDOFF_DIR)/reports/ftu_top_chain_report.txt; \
	status=$$?; cat $(HANDOFF_DIR)/reports/ftu_top_chain_report.txt; [ $$status -eq 0 ]
	@grep -q "^unit flops by shift edge" $(HANDOFF_DIR)/reports/ftu_top_chain_report.txt || \
	  { echo "ERROR $@: the chain report gives no shift-edge share"; exit 1; }
	@$(call manifest_row,reports/ftu_top_chain_report.txt,chain report and shift-edge share,ftu_top,shift)
	@$(call manifest_row,reports/ftu_slice_chain_report.txt,chain report,ftu_slice,shift)

# The scan shift simulation of the final netlists gives each chain's
# length and polarity. It runs again only when a netlist or chain file is
# newer than its report.
$(SCAN_DIR)/scan_shift.rpt: $(SCAN_INPUTS)
	$(MAKE) --no-print-directory scan-shift

handoff-scan: handoff-shift-edges $(SCAN_DIR)/scan_shift.rpt
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/scan
	python3 scripts/handoff_scan.py --top-chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --slices $(HANDOFF_SLICES) --shift-report $(SCAN_DIR)/scan_shift.rpt \
	  --top-chain-report $(HANDOFF_DIR)/reports/ftu_top_chain_report.txt \
	  --slice-chain-report $(HANDOFF_DIR)/reports/ftu_slice_chain_report.txt --out $(HANDOFF_DIR)/scan
	@$(call manifest_row,scan/ftu_top.scandef,SCANDEF,ftu_top,shift)
	@$(call manifest_row,scan/ftu_slice.scandef,SCANDEF,ftu_slice,shift)
	@$(call manifest_row,scan/ftu_top_scan_chains.txt,chain table,ftu_top,shift)
	@$(call manifest_row,scan/ftu_top_scan_flops.tsv,flop order of the whole unit,ftu_top,shift)
	@$(call manifest_row,scan/ftu_slice_scan_flops.tsv,flop order,ftu_slice,shift)

# IR maps
# make ir fails where a level misses its share of the drop, which is a
# result, not a missing view. Every case must have left a report with a
# verdict, and maps and voltage tables, newer than the layouts. The shift
# case takes its activity from the scan shift simulation, so that runs first.
HANDOFF_IR_CASES := ftu_slice_func ftu_slice_shift ftu_top_func ftu_top_shift
handoff-ir: top-final $(SCAN_DIR)/scan_shift.rpt
	@$(manifest_start)
	@mkdir -p $(HANDOFF_DIR)/ir $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory ir > $(HANDOFF_WORK)/ir.log 2>&1; \
	echo "make ir exited $$?"; grep -h "^level\|^drop\|^own\|^unit\|^result\|^ERROR" $(HANDOFF_WORK)/ir.log
	@for corner in $(IR_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/ir/$$corner; \
	  for case in $(HANDOFF_IR_CASES); do \
	    report=$(IR_DIR)/$$corner/$$case.rpt; \
	    test $$report -nt $(IR_TOP_DEF) -a $$report -nt $(IR_SLICE_DEF) || { echo "ERROR $@: no report of $$case at $$corner for these layouts"; exit 1; }; \
	    grep -q "^result *\(PASS\|FAIL\)$$" $$report || { echo "ERROR $@: $$report has no verdict"; exit 1; }; \
	    cp $$report $(HANDOFF_DIR)/ir/$$corner/ || exit 1; \
	    for net in VDD VSS; do \
	      for kind in png csv; do \
	        test $(IR_DIR)/$$corner/$${case}_$$net.$$kind -nt $(IR_TOP_DEF) || { echo "ERROR $@: no $$kind of $$case $$net at $$corner"; exit 1; }; \
	        cp $(IR_DIR)/$$corner/$${case}_$$net.$$kind $(HANDOFF_DIR)/ir/$$corner/ || exit 1; \
	      done; \
	    done; \
	  done; \
	done
	@for corner in $(IR_CORNERS); do \
	  for net in VDD VSS; do \
	    cp $(IR_DIR)/$$corner/ftu_top_func_$$net.vsrc $(HANDOFF_DIR)/ir/$$corner/ftu_top_bumps_$$net.csv || exit 1; \
	  done; \
	done
	@cp $(IR_BUMPS) $(HANDOFF_DIR)/ir/ftu_top.bumps.toml
	@$(foreach corner,$(IR_CORNERS),$(foreach level,$(HANDOFF_LEVELS),$(foreach workload,func shift,\
	  $(call manifest_row,ir/$(corner)/$(level)_$(workload).rpt,IR report$(if $(filter shift,$(workload)), (shift mode)),$(level),$(workload) $(corner)) && \
	  $(foreach net,VDD VSS,\
	    $(call manifest_row,ir/$(corner)/$(level)_$(workload)_$(net).png,IR map $(net),$(level),$(workload) $(corner)) && \
	    $(call manifest_row,ir/$(corner)/$(level)_$(workload)_$(net).csv,IR voltage table $(net),$(level),$(workload) $(corner)) && )))) true
	@$(foreach corner,$(IR_CORNERS),$(foreach net,VDD VSS,$(call manifest_row,ir/$(corner)/ftu_top_bumps_$(net).csv,bump feed points $(net) of the IR analysis,ftu_top,$(corner)) && )) true
	@$(call manifest_row,ir/ftu_top.bumps.toml,bump sites of both rails,ftu_top,-)

# The manifest lists every view in the order of the targets, and must list
# exactly the files of the hand-off folder.
HANDOFF_VIEW_TARGETS := handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-abstract \
  handoff-shift-edges handoff-scan handoff-ir
handoff-manifest:
	@printf 'file\tview\tlevel\tcorner or mode\ttarget\n' > $(HANDOFF_DIR)/manifest.tsv
	@for target in $(HANDOFF_VIEW_TARGETS); do \
	  test -s $(HANDOFF_PARTS)/$$target.tsv || { echo "ERROR $$target has listed no view"; exit 1; }; \
	  cat $(HANDOFF_PARTS)/$$target.tsv >> $(HANDOFF_DIR)/manifest.tsv; \
	done
	@cd $(HANDOFF_DIR) && find . -type f ! -name manifest.tsv | sed 's|^\./||' | sort > $(HANDOFF_WORK)/found.txt && \
	  tail -n +2 manifest.tsv | cut -f1 | sort > $(HANDOFF_WORK)/listed.txt && \
	  if ! cmp -s $(HANDOFF_WORK)/found.txt $(HANDOFF_WORK)/listed.txt; then \
	    echo "ERROR the manifest and the hand-off folder differ:"; \
	    diff $(HANDOFF_WORK)/listed.txt $(HANDOFF_WORK)/found.txt; exit 1; \
	  fi
	@echo "manifest: $$(( $$(wc -l < $(HANDOFF_DIR)/manifest.tsv) - 1 )) files in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEW_TARGETS)
	@$(MAKE) --no-print-directory handoff-manifest
	@$(MAKE) --no-print-directory handoff-check

# read-back checks
# Each view is read again by an open tool, and every check runs, so that all
# results are printed. The target fails if any check failed or could not run.
HANDOFF_CHECKS := handoff-check-gds handoff-check-netlist handoff-check-sdc handoff-check-abstract \
  handoff-check-scan handoff-check-ir
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check
.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(HANDOFF_CHECK_DIR)/$$check.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "PASS  $$check"; else echo "FAIL  $$check"; status=1; fi; \
	  grep -h "^FAIL\|^ERROR\|: passed$$\|failures$$" $(HANDOFF_CHECK_DIR)/$$check.log | sed 's/^/        /' | head -20; \
	done; \
	exit $$status

die_size = $(shell awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(1))

handoff-check-gds:
	@status=0; \
	python3 scripts/handoff_check_gds.py --gds $(HANDOFF_DIR)/gds/ftu_slice.gds --top ftu_slice \
	  --def $(BUILD)/ftu_slice/final/ftu_slice.def || status=1; \
	python3 scripts/handoff_check_gds.py --gds $(HANDOFF_DIR)/gds/ftu_top.gds --top ftu_top \
	  --def $(TOP_DEF) \
	  --block ftu_slice $(words $(HANDOFF_SLICES)) $(HANDOFF_DIR)/gds/ftu_slice.gds $(BUILD)/ftu_slice/final/ftu_slice.def || status=1; \
	exit $$status

# netlists by the timer, linked against the slow corner's cells, each with
# its parasitics; the unit's netlist with the slice's parasitics on each copy
HANDOFF_SS_LIBS := $(call cell_libs,SS) $(SRAM_VIEWS)
# $(1) netlist, $(2) top, $(3) extra views, $(4) expected cells and counts, $(5) parasitics by instance
handoff_check_netlist = CHECK_LIBS="$(HANDOFF_SS_LIBS) $(3)" CHECK_NETLIST=$(HANDOFF_DIR)/netlist/$(1) CHECK_TOP=$(2) \
  CHECK_CELLS="$(4)" CHECK_SPEF="$(5)" sta -no_splash -exit scripts/handoff_check_netlist.tcl 2>&1 | grep -v "STA-1212\|Warning 1212"; \
  exit $${PIPESTATUS[0]}
HANDOFF_UNIT_SPEF := - $(HANDOFF_DIR)/spef/ftu_top_slow.spef \
  $(foreach slice,$(HANDOFF_SLICES),$(slice) $(HANDOFF_DIR)/spef/ftu_slice_slow.spef)

handoff-check-netlist: SHELL := /bin/bash
handoff-check-netlist:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  cmp -s $(HANDOFF_DIR)/spef/$${level}_slow.spef $(HANDOFF_DIR)/spef/$${level}_fast.spef || \
	    { echo "FAIL the slow and fast SPEF of $$level differ, though the kit has one extraction corner"; status=1; }; \
	done; \
	( $(call handoff_check_netlist,ftu_slice.v,ftu_slice,,fakeram7_64x256 4 fakeram_256x128 8,- $(HANDOFF_DIR)/spef/ftu_slice_slow.spef) ) || status=1; \
	( $(call handoff_check_netlist,ftu_top.v,ftu_top,$(BUILD)/ftu_slice/ftu_slice_slow.lib,ftu_slice 4 fakeram_256x128 4 fakeram_256x64 2,- $(HANDOFF_DIR)/spef/ftu_top_slow.spef) ) || status=1; \
	( $(call handoff_check_netlist,ftu_unit.v,ftu_top,,ftu_slice 4 fakeram7_64x256 16 fakeram_256x128 36 fakeram_256x64 2,$(HANDOFF_UNIT_SPEF)) ) || status=1; \
	exit $$status

# constraints by the timer on each level's netlist, at their own corner
# $(1) level, $(2) mode, $(3) corner name, $(4) corner
handoff_check_sdc = TIMING_ROLE=$(3) CHECK_LIBS="$(call cell_libs,$(4)) $(SRAM_VIEWS) $(if $(filter ftu_top,$(1)),$(BUILD)/ftu_slice/ftu_slice_$(3).lib)" \
  CHECK_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v CHECK_TOP=$(1) CHECK_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc \
  CHECK_SOURCE=constraints/$(1)_$(2).sdc sta -no_splash -exit scripts/handoff_check_sdc.tcl \
  > $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_sdc.log 2>&1; \
  status=$$?; grep -h "^FAIL\|^ERROR\|^handoff-check-sdc" $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)_sdc.log; exit $$status

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  ( $(call handoff_check_sdc,$(level),$(mode),slow,SS) ) || status=1; \
	  ( $(call handoff_check_sdc,$(level),$(mode),fast,FF) ) || status=1; )) \
	exit $$status

# The pin rules follow the integration notes, section Pin Sides: pattern,
# edge, layers and, for the pass-through, the depth of the north band.
HANDOFF_TOP_PINS := pool_in* west {M4 M6} 29.97 pool_out* east {M4 M6} 29.97 lkp_* south M5 - \
  dma_* north M5 - s_axi_* north M5 - scan_in* north M5 - scan_out* north M5 - \
  clk north M5 - rst_n north M5 - axi_phase north M5 - test_clk north M5 - test_mode north M5 - scan_en north M5 -
HANDOFF_SLICE_PINS := in_* north M5 - tbl_* north M5 - out_* south M5 - \
  clk east M4 - rst_n east M4 - test_mode east M4 - scan_en east M4 - scan_in* east M4 - scan_out* east M4 -
# each corner's supply, from the kit's cell library of that corner
corner_volts = $(shell zcat $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz | sed -n 's/^ *nom_voltage *: *\([0-9.]*\);.*/\1/p' | head -1)
# $(1) level, $(2) pin rules, $(3) supply layer
handoff_check_abstract = CHECK_LEVEL=$(1) CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  CHECK_LEF=$(HANDOFF_DIR)/lef/$(1).lef CHECK_DIE="$(call die_size,$(call final_def,$(1)))" \
  CHECK_VIEWS="$(foreach corner,slow typical fast,$(HANDOFF_DIR)/lib/$(1)_$(corner).lib)" \
  CHECK_VOLTAGES="$(1)_slow $(call corner_volts,SS) $(1)_typical $(call corner_volts,TT) $(1)_fast $(call corner_volts,FF)" \
  CHECK_PIN_RULES="$(2)" CHECK_SUPPLY_LAYER=$(3) \
  openroad -no_splash -exit scripts/handoff_check_abstract.tcl 2>&1 | grep -v "^\[INFO\|STA-1212"; exit $${PIPESTATUS[0]}

handoff-check-abstract: SHELL := /bin/bash
handoff-check-abstract:
	@status=0; \
	( $(call handoff_check_abstract,ftu_slice,$(HANDOFF_SLICE_PINS),M5) ) || status=1; \
	( $(call handoff_check_abstract,ftu_top,$(HANDOFF_TOP_PINS),M9) ) || status=1; \
	exit $$status

# Each SCANDEF is read into its level's final layout as the DEF's scan
# chain section, compared with the chain table and traced through the
# layout.
# $(1) level, $(2) flop table, $(3) LEFs, $(4) block table
handoff_check_scan = mkdir -p $(HANDOFF_CHECK_DIR) && \
  sed '/^END DESIGN/d' $(call final_def,$(1)) > $(HANDOFF_CHECK_DIR)/$(1)_scan.def && \
  sed -n '/^SCANCHAINS/,/^END SCANCHAINS/p' $(HANDOFF_DIR)/scan/$(1).scandef >> $(HANDOFF_CHECK_DIR)/$(1)_scan.def && \
  echo "END DESIGN" >> $(HANDOFF_CHECK_DIR)/$(1)_scan.def && \
  CHECK_LEVEL=$(1) CHECK_LEFS="$(3)" CHECK_DEF=$(HANDOFF_CHECK_DIR)/$(1)_scan.def CHECK_TABLE=$(2) \
  CHECK_LATCHES=$$(awk 'NR > 1 { sum += $$7 } END { print sum + 0 }' $(HANDOFF_DIR)/scan/ftu_top_scan_chains.txt) \
  $(if $(4),CHECK_BLOCK_TABLE=$(4)) openroad -no_splash -exit scripts/handoff_check_scan.tcl 2>&1 | grep -v "^\[INFO"; \
  exit $${PIPESTATUS[0]}

handoff-check-scan: SHELL := /bin/bash
handoff-check-scan:
	@status=0; \
	( $(call handoff_check_scan,ftu_slice,$(HANDOFF_DIR)/scan/ftu_slice_scan_flops.tsv,$(LAYOUT_LEFS)) ) || status=1; \
	( $(call handoff_check_scan,ftu_top,$(HANDOFF_DIR)/scan/ftu_top_scan_flops.tsv,$(LAYOUT_LEFS) $(SLICE_LEF),$(HANDOFF_DIR)/scan/ftu_slice_scan_flops.tsv) ) || status=1; \
	exit $$status

handoff-check-ir:
	for corner in $(IR_CORNERS); do \
	  python3 scripts/handoff_check_ir.py --dir $(HANDOFF_DIR)/ir/$$corner --cases $(HANDOFF_IR_CASES) --bumps ftu_top_func || exit 1; \
	done
