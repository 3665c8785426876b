FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# cell views of every Vt at one corner (SS, TT or FF)
SYNTH_VTS := L R SL
cell_libs = $(foreach vt,$(SYNTH_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# synthesis at the slow corner, SRAM views last
SYNTH_CELL_LIBS := $(call cell_libs,SS)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# $(1) top, $(2) output folder, $(3) constraints, $(4) sources, $(5) macro views,
# $(6) hardened blocks
run_synthesis = mkdir -p $(2) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_BLOCKS="$(6)" \
  SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 && grep -h "FLOW-040" $(2)/synth.log

# layout under the stock flow's make, from the synthesis netlist
PNR_EXE := /usr/local/bin/laypnr
run_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" PRE_FILLCELL_TCL=$(CURDIR)/tools/route_repair.tcl \
  HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v $(2)

# a saved stage as DEF, for the open tools that draw and check it
# $(1) level, $(2) database, $(3) DEF
write_def = echo "read_db $(2); write_def $(3)" > $(BUILD)/$(1)/write_def.tcl && \
  $(PNR_EXE) -exit -no_splash $(BUILD)/$(1)/write_def.tcl > $(BUILD)/$(1)/write_def.log 2>&1

# placed timing, area and Vt mix
# $(1) level, $(2) database, $(3) constraints, $(4) macro views
report_place = REPORT_LIBS="$(SYNTH_CELL_LIBS) $(4)" REPORT_DB=$(2) REPORT_SDC=$(3) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/report_place.tcl \
  > $(BUILD)/$(1)/place_report.txt 2>&1 && grep -h "^worst\|^tns\|^Design area\|^SLVT" $(BUILD)/$(1)/place_report.txt

# views that the open tools read with a DEF
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# abstract of a placed level, each corner's view in a session of its own
# $(1) level, $(2) corner, $(3) database, $(4) constraints, $(5) macro views,
# $(6) name of the view, $(7) also the LEF when not empty
abstract_corner = ABSTRACT_LIBS="$(call cell_libs,$(2)) $(5)" ABSTRACT_DB=$(3) ABSTRACT_SDC=$(4) TIMING_ROLE=$(6) \
  ABSTRACT_VIEW=$(BUILD)/$(1)/$(1)_$(6).lib $(if $(7),ABSTRACT_LEF=$(BUILD)/$(1)/$(1).lef) \
  PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) $(PNR_EXE) -exit -no_splash flow/abstract.tcl > $(BUILD)/$(1)/abstract_$(6).log 2>&1
# $(1) level, $(2) database, $(3) constraints, $(4) macro views
write_abstract = $(call abstract_corner,$(1),SS,$(2),$(3),$(4),slow,lef) && \
  $(call abstract_corner,$(1),TT,$(2),$(3),$(4),typical) && \
  $(call abstract_corner,$(1),FF,$(2),$(3),$(4),fast)

# slack of every mode and corner after a stage, from the stage's own report
# $(1) level, $(2) stage
stage_figures = grep -h "^$(2) " $(BUILD)/$(1)/reports/asap7/$(1)/base/$(2)_modes.rpt

# router violations left after detailed routing
# $(1) level
route_figures = echo "router violations: $$(grep -c '^violation type' $(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt 2>/dev/null)"
