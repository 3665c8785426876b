# parasitics of a routed level for the hand-off, one extraction written
# under each corner's name
# $(1) log, $(2) database, $(3) SPEF files
write_spef_views = HANDOFF_DB=$(2) HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF="$(3)" \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/handoff_spef.tcl > $(1) 2>&1 || \
  { grep -h "ERROR\|Error" $(1); exit 1; }

# the top's views for the hand-off, each corner in a session of its own
# $(1) corner (SS, TT or FF), $(2) database, $(3) constraints, $(4) macro views,
# $(5) name of the view, $(6) also the LEF when not empty
handoff_abstract = ABSTRACT_LIBS="$(call cell_libs,$(1)) $(4)" ABSTRACT_DB=$(2) ABSTRACT_SDC=$(3) TIMING_ROLE=$(5) \
  ABSTRACT_VIEW=$(HANDOFF_VIEWS)/ftu_top_$(5).lib $(if $(6),ABSTRACT_LEF=$(HANDOFF_VIEWS)/ftu_top.lef) \
  PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) $(PNR_EXE) -exit -no_splash flow/abstract.tcl \
  > $(HANDOFF_VIEWS)/abstract_$(5).log 2>&1
