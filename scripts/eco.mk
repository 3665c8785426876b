include tools/eco.mk

.PHONY: eco-src eco-synth eco-place eco-route eco-chains

# The ECO takes the release's routed top as it stands. Its RTL change is a
# patch applied to a copy of the sources, and nothing under build/ftu_top or
# build/ftu_slice is written.
ECO_DIR := $(BUILD)/ftu_top_eco
# The patches apply in this order, each on the sources that the one before
# it left.
ECO_PATCHES ?= eco/ftu_top_commit.patch eco/ftu_top_axi_reset.patch
ECO_SOURCES := $(sort $(shell find rtl tb tests -type f))
ECO_RTL := $(addprefix $(ECO_DIR)/src/,$(ftu_top_RTL))
ECO_NETLIST := $(ECO_DIR)/synth/ftu_top.v
ECO_RESULTS := $(ECO_DIR)/results/asap7/ftu_top/base
ECO_START := $(ftu_top_RESULTS)/6_final.odb
ECO_CHAINS := $(ECO_DIR)/ftu_top.scan_chains.tsv
ECO_LEFS := $(LAYOUT_LEFS) $(SLICE_LEF)
ECO_FLOW_FILES := flow/eco/common.tcl flow/modes.tcl flow/clock_report.tcl tools/hold_repair.tcl tools/eco_repair.tcl tools/eco.mk

eco-src:
	$(call stage,$(ECO_DIR)/src.sum,$(ECO_SOURCES) $(ECO_PATCHES),\
	  rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src && \
	  cp -r rtl tb tests $(ECO_DIR)/src/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_DIR)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  done)

# the same synthesis as top-synth, with the release's slice views
eco-synth: NUM_CORES = $(ECO_THREADS)
eco-synth: eco-src slice-abstract
	$(call stage,$(ECO_DIR)/synth.sum,$(ECO_DIR)/src.sum designs/ftu_top.json $(ftu_top_SDC) $(SLICE_VIEWS) tools/synth.tcl tools/flow.mk,\
	  $(call run_synthesis,ftu_top,$(ECO_DIR)/synth,constraints/ftu_top_func.sdc,$(ECO_RTL),$(SRAM_VIEWS) $(SLICE_VIEWS),ftu_slice))

# Each stage saves its database and the next starts from it: the changed
# points, the edit of the routed database with its placement, and repair at
# both corners on the global routes, then detailed routing and the release's
# own final stages. The changed points follow the netlists' content, so a
# change of the testbench alone stops at synthesis.
eco-place: eco-synth top-final
	$(call stage,$(ECO_DIR)/diff.sum,$(ECO_NETLIST) $(ECO_DIR)/synth/registers.tsv $(ftu_top_DIR)/synth/ftu_top.v \
	  $(ftu_top_DIR)/synth/registers.tsv $(ftu_top_DIR)/final/ftu_top.v scripts/eco_diff.py,\
	  mkdir -p $(ECO_DIR)/eco && \
	  python3 scripts/eco_diff.py --old-netlist $(ftu_top_DIR)/synth/ftu_top.v \
	    --old-registers $(ftu_top_DIR)/synth/registers.tsv --new-netlist $(ECO_NETLIST) \
	    --new-registers $(ECO_DIR)/synth/registers.tsv --lef $(ECO_LEFS) --liberty $(SYNTH_CELL_LIBS) \
	    --jobs $(ECO_THREADS) --layout-netlist $(ftu_top_DIR)/final/ftu_top.v \
	    --report $(ECO_DIR)/eco/changes.rpt --patch $(ECO_DIR)/eco/patch.tcl)
	$(call stage,$(ECO_DIR)/edit.sum,$(ECO_DIR)/diff.sum $(ECO_START) $(ftu_top_DIR)/ftu_top.scan_chains.tsv \
	  $(ftu_slice_DIR)/ftu_slice.scan_chains.tsv \
	  flow/eco/edit.tcl flow/eco/netlist.tcl flow/eco/scan.tcl $(ECO_FLOW_FILES),\
	  $(call run_eco_script,$(ECO_DIR),$(ECO_NETLIST),flow/eco/edit.tcl,eco_1_edit,\
	    ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/eco/patch.tcl \
	    ECO_CHAINS_IN=$(ftu_top_DIR)/ftu_top.scan_chains.tsv ECO_CHAINS_OUT=$(ECO_CHAINS) \
	    ECO_BLOCK_CHAINS=$(ftu_slice_DIR)/ftu_slice.scan_chains.tsv) && \
	  grep -h "^eco: " $(ECO_DIR)/logs/asap7/ftu_top/base/eco_1_edit.log)
	$(call stage,$(ECO_DIR)/repair.sum,$(ECO_DIR)/edit.sum flow/eco/repair.tcl $(ftu_top_SDC) $(ECO_FLOW_FILES),\
	  $(call run_eco_script,$(ECO_DIR),$(ECO_NETLIST),flow/eco/repair.tcl,eco_2_repair) && \
	  grep -h "^eco: \|^eco_" $(ECO_DIR)/logs/asap7/ftu_top/base/eco_2_repair.log)

eco-route: eco-place
	$(call stage,$(ECO_DIR)/droute.sum,$(ECO_DIR)/repair.sum flow/eco/route.tcl $(ECO_FLOW_FILES),\
	  $(call run_eco_script,$(ECO_DIR),$(ECO_NETLIST),flow/eco/route.tcl,eco_3_route) && \
	  grep -h "^eco: " $(ECO_DIR)/logs/asap7/ftu_top/base/eco_3_route.log)
	$(call stage,$(ECO_DIR)/final.sum,$(ECO_DIR)/droute.sum $(ftu_top_ROUTE) $(ftu_top_FINAL) $(SLICE_GDS) tools/eco_route_repair.tcl flow/eco/ports.tcl,\
	  $(call run_eco_flow,$(ECO_DIR),$(ECO_NETLIST),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds) > $(ECO_DIR)/final.log 2>&1 && \
	  mkdir -p $(ECO_DIR)/final && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final/ftu_top.odb && \
	  cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final/ftu_top.def && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final/ftu_top.gds && \
	  cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final/ftu_top.v && \
	  grep -h "^final " $(ECO_DIR)/reports/asap7/ftu_top/base/final_modes.rpt && \
	  echo "router violations: $$(grep -c "^violation type" $(ECO_DIR)/reports/asap7/ftu_top/base/eco_route_drc.rpt) after routing and $$(grep -c "^violation type" $(ECO_DIR)/reports/asap7/ftu_top/base/5_route_drc.rpt) after the final repair")

# the ECO's chains against the scan targets, with the slices' own chains
eco-chains: eco-route
	@mkdir -p $(CHECK_DIR)/ftu_slice $(CHECK_DIR)/ftu_top_eco
	@( $(call run_target_check,chain_report,ftu_slice) ) > /dev/null
	CHECK_LEVEL=ftu_top CHECK_STAGE=eco CHECK_DEF=$(ECO_DIR)/final/ftu_top.def \
	  CHECK_LEFS="$(LAYOUT_LEFS) $(SLICE_LEF)" CHECK_CHAINS=$(ECO_CHAINS) \
	  CHECK_BLOCKS="ftu_slice $(CHECK_DIR)/ftu_slice/chain_report.counts" \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/chain_report.tcl > $(CHECK_DIR)/ftu_top_eco/chain_report.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^\[WARNING' $(CHECK_DIR)/ftu_top_eco/chain_report.log; exit $$status
