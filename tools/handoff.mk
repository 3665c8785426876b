# parasitics of a routed level for the hand-off, one extraction written
# under each corner's name
# $(1) log, $(2) database, $(3) SPEF files
write_spef_views = HANDOFF_DB=$(2) HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF="$(3)" \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_spef.tcl > $(1) 2>&1 || \
  { grep -h "ERROR\|Error" $(1); exit 1; }
