HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff

# The views that chip integration takes, for both levels: GDS, netlist,
# parasitics, constraints of every mode and the scan chains, the slice's
# LEF and Liberty views, and the IR maps of both workloads.
handoff: top-final slice-abstract ir
	@rm -rf $(HANDOFF_DIR)
	@for level in ftu_slice ftu_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level && \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v \
	    $(BUILD)/$$level/results/asap7/$$level/base/6_final.spef \
	    $(BUILD)/$$level/$$level.scan_chains.tsv constraints/$${level}_*.sdc \
	    $(HANDOFF_DIR)/$$level/ && \
	  mv $(HANDOFF_DIR)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef || exit 2; \
	done
	@cp $(BUILD)/ftu_slice/ftu_slice.lef $(BUILD)/ftu_slice/ftu_slice_*.lib $(HANDOFF_DIR)/ftu_slice/
	@for corner in $(IR_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/ir/$$corner && cp $(IR_DIR)/$$corner/*.png $(IR_DIR)/$$corner/*.rpt $(HANDOFF_DIR)/ir/$$corner/ || exit 2; \
	done
	@ls -R $(HANDOFF_DIR)
