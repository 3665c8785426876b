include tools/scan_sim.mk

.PHONY: scan-shift

# Flush, capture and shift activity on the final netlists of both levels,
# with the chains as the stitching wrote them. The slice netlist serves all
# four slice instances of the top.
SCAN_DIR ?= $(BUILD)/scan
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)
SCAN_SLICE_NETLIST ?= $(BUILD)/ftu_slice/final/ftu_slice.v
SCAN_TOP_CHAINS ?= $(TOP_CHAINS)
SCAN_SLICE_CHAINS ?= $(BUILD)/ftu_slice/ftu_slice.scan_chains.tsv
SCAN_SRAM_MODELS := macros/fakeram7_64x256.sv macros/fakeram_256x128.sv macros/fakeram_256x64.sv
SCAN_INPUTS := $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) \
  $(SCAN_SRAM_MODELS) scripts/scan_shift.sv scripts/scan_shift.py
SCAN_SOURCES := $(SCAN_SRAM_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) scripts/scan_shift.sv
SCAN_PLUSARGS = +report=$(SCAN_DIR)/scan_shift.rpt +activity=$(SCAN_DIR)/ftu_top_shift.vcd

scan-shift: $(SCAN_MODELS)
	@for input in $(SCAN_INPUTS); do \
	  test -r $$input || { echo "ERROR scan-shift: cannot read $$input"; exit 2; }; \
	done
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_shift.rpt $(SCAN_DIR)/ftu_top_shift.vcd
	python3 scripts/scan_shift.py --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --top-chains $(SCAN_TOP_CHAINS) --slice-chains $(SCAN_SLICE_CHAINS) --seed $(SCAN_SEED) \
	  --out $(SCAN_DIR)/scan_chains.svh
	@$(call run_scan_sim,$(SCAN_DIR),$(SCAN_SOURCES),$(SCAN_DIR),$(SCAN_PLUSARGS))
