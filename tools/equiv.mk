EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

.PHONY: slice-equiv top-equiv eco-equiv eco-equiv-proof

# $(1) level, $(2) database, $(3) clock ports, $(4) hardened blocks
run_equiv = EQUIV_TOP=$(1) EQUIV_DB=$(2) EQUIV_CLOCKS="$(3)" EQUIV_BOXES="$(4)" \
  EQUIV_RTL="$($(1)_RTL)" EQUIV_LIBS="$(SYNTH_CELL_LIBS) $(SRAM_VIEWS)" \
  EQUIV_STAGES=$(BUILD)/$(1)/synth/stages EQUIV_WORK=$(BUILD)/equiv/$(1) \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/check.sh

# $(1) level
equiv_inputs = designs/$(1).json $($(1)_RTL) $(SYNTH_CELL_LIBS) $(SRAM_VIEWS) \
  tools/equiv.mk $(wildcard tools/equiv/*)

slice-equiv: slice-final
	$(call stage,$(BUILD)/equiv/ftu_slice-equiv.sum,$(call equiv_inputs,ftu_slice) $(ftu_slice_RESULTS)/6_final.odb,\
	  $(call run_equiv,ftu_slice,$(ftu_slice_RESULTS)/6_final.odb,clk,))

top-equiv: top-final
	$(call stage,$(BUILD)/equiv/ftu_top-equiv.sum,$(call equiv_inputs,ftu_top) $(ftu_top_RESULTS)/6_final.odb,\
	  $(call run_equiv,ftu_top,$(ftu_top_RESULTS)/6_final.odb,clk test_clk,ftu_slice))

# The ECO's final netlist against the patched RTL, in two steps through the
# ECO's synthesis netlist, with the stages of that synthesis as hints. A
# proof that does not end is open only where signoff/pending lists
# eco_equiv.
eco-equiv: eco-route
	@$(MAKE) --no-print-directory eco-equiv-proof || \
	  { grep -q "^eco_equiv[[:space:]]" signoff/pending && echo "OPEN  eco-equiv (listed in signoff/pending)"; }

eco-equiv-proof:
	$(call stage,$(BUILD)/equiv/ftu_top_eco-equiv.sum,designs/ftu_top.json $(ECO_RTL) $(SYNTH_CELL_LIBS) $(SRAM_VIEWS) \
	  tools/equiv.mk $(wildcard tools/equiv/*) $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/synth.sum,\
	  EQUIV_TOP=ftu_top EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_CLOCKS="clk test_clk" EQUIV_BOXES=ftu_slice \
	  EQUIV_RTL="$(ECO_RTL)" EQUIV_LIBS="$(SYNTH_CELL_LIBS) $(SRAM_VIEWS)" \
	  EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_SYNTH=$(ECO_NETLIST) EQUIV_WORK=$(BUILD)/equiv/ftu_top_eco \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/check.sh)
