IR_DIR ?= $(BUILD)/ir
IR_SIM := $(IR_DIR)/sim
IR_THREADS ?= 2

# corners of the analysis: cell power at each one's Liberty, drop against its supply
# The analysis runs at both ends of the kit's range, because the worst end
# differs by case. The cells' current is highest at FF, which binds in the
# slice and in shift, and the SRAMs' fixed power draws the most current at
# SS, which binds in the top's functional case. TT lies below SS in both.
IR_CORNERS ?= SS FF
IR_CORNER ?= SS
IR_OUT ?= $(IR_DIR)/$(IR_CORNER)
IR_SLICE_VIEW = $(if $(filter SS,$(IR_CORNER)),slow,$(if $(filter FF,$(IR_CORNER)),fast,typical))
IR_LIBS = $(call cell_libs,$(IR_CORNER)) $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib \
  $(LIB_DIR)/fakeram_256x64.lib

# limits: each level's share from its sign-off limits, and the
# specification's 3% for both levels together
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
IR_UNIT_LIMIT_PCT := 3.0

# SRAM power in mW, at one access per cycle and in shift
IR_FUNC_SRAM_MW := fakeram_256x128 2.0 fakeram7_64x256 1.6 fakeram_256x64 1.0
IR_SHIFT_SRAM_MW := fakeram_256x128 0.05 fakeram7_64x256 0.05 fakeram_256x64 0.05

# The functional case is 1.25 times the peak, the shift case the shift
# simulation's own activity.
IR_FUNC_SCALE := 1.25
IR_SHIFT_SCALE := 1.0

# layouts
IR_SLICE_DEF := $(BUILD)/ftu_slice/final/ftu_slice.def
IR_TOP_DEF := $(TOP_DEF)
IR_SLICE_NETLIST := $(BUILD)/ftu_slice/final/ftu_slice.v
IR_TOP_NETLIST := $(TOP_NETLIST)
IR_SLICE_SPEF := $(BUILD)/ftu_slice/results/asap7/ftu_slice/base/6_final.spef
IR_TOP_SPEF := $(TOP_SPEF)
IR_SLICE_LEF := $(BUILD)/ftu_slice/ftu_slice.lef

# shift activity from the scan shift simulation of the final netlists, whose
# top instance is given as a dotted scope
IR_SHIFT_VCD ?= $(SCAN_DIR)/ftu_top_shift.vcd
IR_SHIFT_SCOPE ?= scan_shift.dut

# workload simulation
# The testbench's workload run drives the design under a wrapper that dumps
# it. The RTL run chooses the busiest window by register toggles, and the
# busiest slice in it. The run on the final netlists dumps only that window,
# and only the nets of the top and of that slice.
include tools/ir_sim.mk
IR_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/ftu_top.json"))["clocks"][0]["period_ns"])')
IR_WINDOW_CYCLES ?= 1000
IR_BENCH := $(TOP_BENCH)
IR_WORKLOAD := +test=workload +period_ns=$(IR_PERIOD_NS)

# The kit ships cell models for RVT only. The other thresholds behave the
# same, so their models are RVT copies under the other names.
IR_KIT_MODELS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
IR_MODELS := $(foreach vt,RVT LVT SLVT,$(patsubst %,$(IR_SIM)/models/asap7sc7p5t_%.v,$(subst RVT,$(vt),$(IR_KIT_MODELS))))
$(IR_SIM)/models/asap7sc7p5t_%.v:
	@mkdir -p $(dir $@)
	@vt=$(word 2,$(subst _, ,$*)); suffix=$${vt%VT}; \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(subst $(word 2,$(subst _, ,$*)),RVT,$*).v > $@

# Each run must pass the testbench, so that the netlist run repeats the RTL
# run cycle for cycle.
IR_RTL := $(TOP_RTL)
$(IR_SIM)/rtl.vcd: $(IR_RTL) $(IR_BENCH) $(wildcard macros/*.sv) $(IR_MODELS) scripts/ir_trace.sv
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call run_ir_sim,$(IR_SIM)/rtl_run.log,$(IR_RTL) $(IR_BENCH) macros/*.sv scripts/ir_trace.sv,$(IR_MODELS),\
	  $(IR_SIM_RTL_OPTIONS) $(IR_WORKLOAD) +ir_vcd=$@) || { rm -f $@; exit 1; }

$(IR_SIM)/window.txt: $(IR_SIM)/rtl.vcd scripts/ir_activity.py
	python3 scripts/ir_activity.py window --vcd $< --scope ir_trace.bench.dut --top-netlist $(IR_TOP_NETLIST) \
	  --slice-netlist $(IR_SLICE_NETLIST) --period-ns $(IR_PERIOD_NS) --window-cycles $(IR_WINDOW_CYCLES) --out $@ || \
	  { rm -f $@; exit 1; }

ir_window = $$(sed -n 's/^$(1) //p' $(IR_SIM)/window.txt)
$(IR_SIM)/gates.vcd: $(IR_TOP_NETLIST) $(IR_SLICE_NETLIST) $(IR_BENCH) $(wildcard macros/*.sv) $(IR_MODELS) \
  scripts/ir_trace.sv $(IR_SIM)/window.txt
	@rm -f $@
	$(call run_ir_sim,$(IR_SIM)/gates_run.log,$(TOP_PACKAGE) $(IR_BENCH) $(IR_TOP_NETLIST) $(IR_SLICE_NETLIST) \
	  macros/*.sv scripts/ir_trace.sv,$(IR_MODELS),$(IR_SIM_GATE_OPTIONS) $(IR_WORKLOAD) +ir_vcd=$@ \
	  +ir_from_ps=$(call ir_window,from_ps) +ir_to_ps=$(call ir_window,to_ps) +ir_slice=$(call ir_window,slice)) || \
	  { rm -f $@; exit 1; }

$(IR_DIR)/ftu_top_func.nets $(IR_DIR)/ftu_slice_func.nets &: $(IR_SIM)/gates.vcd scripts/ir_activity.py
	python3 scripts/ir_activity.py nets --vcd $< --window $(IR_SIM)/window.txt --scope ir_trace.bench.dut \
	  --instance u_slice$(call ir_window,slice) --out-top $(IR_DIR)/ftu_top_func.nets --out-slice $(IR_DIR)/ftu_slice_func.nets || \
	  { rm -f $(IR_DIR)/ftu_top_func.nets $(IR_DIR)/ftu_slice_func.nets; exit 1; }

# the slice's feed points, where the top's M6 straps land on its M5 pins
IR_SLICE_COPY ?= u_slice0
$(IR_DIR)/ftu_slice_VDD.points $(IR_DIR)/ftu_slice_VSS.points &: $(IR_TOP_DEF) $(IR_SLICE_LEF) scripts/ir_sources.py
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_sources.py --def $(IR_TOP_DEF) --lef $(IR_SLICE_LEF) --block ftu_slice \
	  --instance $(IR_SLICE_COPY) --layers M5 M6 --out $(IR_DIR)/ftu_slice_

# activity of each level and workload, for the power step
IR_MIN_ANNOTATED_PCT := 95
ir_activity_text = $(if $(filter func,$(1)),1.25 times the peak: the busiest $(IR_WINDOW_CYCLES) cycles of the workload on the final netlists,\
  shift: the scan shift simulation of the final netlists)

# $(1) level, $(2) workload, $(3) DEF, $(4) SPEF, $(5) extra LEFs, $(6) extra Liberty
ir_power = mkdir -p $(IR_OUT) && IR_ACTIVITY=$(IR_DIR)/$(1)_$(2).nets IR_MIN_ANNOTATED_PCT=$(IR_MIN_ANNOTATED_PCT) \
  IR_LEFS="$(LAYOUT_LEFS) $(5)" IR_LIBS="$(IR_LIBS) $(6)" IR_DEF=$(3) IR_SPEF=$(4) \
  IR_SDC=constraints/$(1)_$(2).sdc IR_POWER=$(IR_OUT)/$(1)_$(2).power \
  openroad -no_splash -threads $(IR_THREADS) -exit scripts/ir_power.tcl > $(IR_OUT)/$(1)_$(2)_power.log 2>&1 || \
  { grep -h "ERROR\|Error" $(IR_OUT)/$(1)_$(2)_power.log; exit 1; }

# $(1) level, $(2) workload, $(3) DEF, $(4) extra LEFs, $(5) feed points, $(6) hardened blocks and their reports
ir_drop = IR_LEVEL=$(1) IR_WORKLOAD=$(2) IR_OUT=$(IR_OUT) IR_DEF=$(3) IR_LEFS="$(LAYOUT_LEFS) $(4)" \
  IR_POWER=$(IR_OUT)/$(1)_$(2).power IR_RC=$(PLATFORM_DIR)/setRC.tcl \
  IR_SCALE=$(if $(filter func,$(2)),$(IR_FUNC_SCALE),$(IR_SHIFT_SCALE)) \
  IR_SRAM_MW="$(if $(filter func,$(2)),$(IR_FUNC_SRAM_MW),$(IR_SHIFT_SRAM_MW))" IR_BLOCKS="$(6)" \
  $(5) IR_LIMIT_PCT=$(call ir_limit,$(1)) IR_UNIT_LIMIT_PCT=$(IR_UNIT_LIMIT_PCT) \
  IR_WORKLOAD_TEXT="$(strip $(call ir_activity_text,$(2)))" IR_CORNER_TEXT="$(IR_CORNER) corner, the cell libraries' nominal supply" \
  IR_MAP_LAYER=M1 IR_MAP_GRID=5 IR_MAP_RESOLUTION=$(if $(filter ftu_top,$(1)),0.5,0.25) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -threads $(IR_THREADS) -exit scripts/ir_drop.tcl > $(IR_OUT)/$(1)_$(2)_drop.log 2>&1; \
  status=$$?; sed -n '/^level /,$$p' $(IR_OUT)/$(1)_$(2).rpt 2>/dev/null; \
  [ $$status -eq 0 ] || grep -h "^ERROR\|^Error\|\[ERROR" $(IR_OUT)/$(1)_$(2)_drop.log; exit $$status

IR_SLICE_POINTS := IR_POINTS=$(IR_DIR)/ftu_slice_NET.points
# The top is fed at its bumps' points on M9, the sign-off configuration's
# power sources. The list is written from the grid of a top layout and
# committed, and each top case first checks it against this layout.
IR_BUMPS := signoff/ftu_top.bumps.toml
IR_TOP_BUMPS := IR_BUMPS=$(IR_BUMPS) IR_BUMP_SIZE=0.5
ir_bumps_current = mkdir -p $(IR_OUT) && \
  { python3 scripts/ir_sources.py bumps --def $(IR_TOP_DEF) --plan flow/plan.tcl --out $(IR_OUT)/ftu_top.bumps.toml \
    > $(IR_OUT)/ftu_top.bumps.log || { cat $(IR_OUT)/ftu_top.bumps.log; exit 1; }; } && \
  { cmp -s $(IR_OUT)/ftu_top.bumps.toml $(IR_BUMPS) || \
    { echo "ERROR $(IR_BUMPS) is not the bump list of $(IR_TOP_DEF): run make bumps"; exit 1; }; }

# the bump list from the placed top's grid
.PHONY: bumps
bumps:
	@test -r $(BUILD)/ftu_top/place.def || { echo "ERROR no placed top in $(BUILD)/ftu_top/place.def"; exit 1; }
	python3 scripts/ir_sources.py bumps --def $(BUILD)/ftu_top/place.def --plan flow/plan.tcl --out $(IR_BUMPS)

.PHONY: ir ir-slice ir-top ir-slice-func ir-slice-shift ir-top-func ir-top-shift

# The shift simulation's nets, over its whole run, from the slice copy that
# changes most. A simulation older than the final netlists fails the shift
# cases, as does a missing one.
IR_SHIFT_NETS := $(IR_DIR)/ftu_top_shift.nets $(IR_DIR)/ftu_slice_shift.nets
ir_shift_ready = test -r $(IR_SHIFT_VCD) || { echo "ERROR the shift simulation's VCD $(IR_SHIFT_VCD) is missing"; exit 1; }; \
  test $(IR_SHIFT_VCD) -nt $(IR_TOP_NETLIST) -a $(IR_SHIFT_VCD) -nt $(IR_SLICE_NETLIST) || \
    { echo "ERROR $(IR_SHIFT_VCD) is older than the final netlists: run make scan-shift"; exit 1; }; \
  mkdir -p $(IR_DIR); \
  test $(word 1,$(IR_SHIFT_NETS)) -nt $(IR_SHIFT_VCD) -a $(word 2,$(IR_SHIFT_NETS)) -nt $(IR_SHIFT_VCD) || \
  python3 scripts/ir_activity.py nets --vcd $(IR_SHIFT_VCD) --scope $(IR_SHIFT_SCOPE) \
    --instance u_slice0 u_slice1 u_slice2 u_slice3 --out-top $(word 1,$(IR_SHIFT_NETS)) --out-slice $(word 2,$(IR_SHIFT_NETS)) || \
    { rm -f $(IR_SHIFT_NETS); exit 1; }

# each case, power then drop
IR_SLICE_VIEW_LIB = $(BUILD)/ftu_slice/ftu_slice_$(IR_SLICE_VIEW).lib
ir_slice_case = $(call ir_power,ftu_slice,$(1),$(IR_SLICE_DEF),$(IR_SLICE_SPEF),,) && \
  $(call ir_drop,ftu_slice,$(1),$(IR_SLICE_DEF),,$(IR_SLICE_POINTS),)
# The top reads the slice's power from the slice's report of the same
# workload, so that report must be from this layout.
ir_top_case = test $(IR_OUT)/ftu_slice_$(1).rpt -nt $(IR_SLICE_DEF) || { echo "ERROR no slice report of $(1) for this layout"; exit 1; }; \
  $(ir_bumps_current) && $(call ir_power,ftu_top,$(1),$(IR_TOP_DEF),$(IR_TOP_SPEF),$(IR_SLICE_LEF),$(IR_SLICE_VIEW_LIB)) && \
  $(call ir_drop,ftu_top,$(1),$(IR_TOP_DEF),$(IR_SLICE_LEF),$(IR_TOP_BUMPS),ftu_slice $(IR_OUT)/ftu_slice_$(1).rpt)

IR_SLICE_INPUTS := $(IR_DIR)/ftu_slice_VDD.points $(IR_SLICE_DEF) $(IR_SLICE_SPEF)
IR_TOP_INPUTS := $(IR_TOP_DEF) $(IR_TOP_SPEF) $(IR_SLICE_LEF) $(IR_BUMPS)

ir-slice-func: $(IR_DIR)/ftu_slice_func.nets $(IR_SLICE_INPUTS)
	@$(call ir_slice_case,func)

ir-slice-shift: $(IR_SLICE_INPUTS)
	@$(ir_shift_ready) && $(call ir_slice_case,shift)

ir-top-func: $(IR_DIR)/ftu_top_func.nets $(IR_TOP_INPUTS)
	@$(call ir_top_case,func)

ir-top-shift: $(IR_TOP_INPUTS)
	@$(ir_shift_ready) && $(call ir_top_case,shift)

# Every case runs, so that all figures are printed, and the target fails if
# any of them failed or could not run. A slice that misses its own share
# still gives its power to the top.
ir-slice: $(IR_DIR)/ftu_slice_func.nets $(IR_SLICE_INPUTS)
	@status=0; \
	( $(call ir_slice_case,func) ) || status=1; \
	( $(ir_shift_ready) && $(call ir_slice_case,shift) ) || status=1; \
	exit $$status

ir-top: $(IR_DIR)/ftu_slice_func.nets $(IR_DIR)/ftu_top_func.nets $(IR_SLICE_INPUTS) $(IR_TOP_INPUTS)
	@status=0; \
	( $(call ir_slice_case,func) ) || status=1; \
	( $(call ir_top_case,func) ) || status=1; \
	( $(ir_shift_ready) && $(call ir_slice_case,shift) ) || status=1; \
	( $(ir_shift_ready) && $(call ir_top_case,shift) ) || status=1; \
	exit $$status

# each corner in turn, every one of them run
ir: $(IR_DIR)/ftu_slice_func.nets $(IR_DIR)/ftu_top_func.nets $(IR_SLICE_INPUTS) $(IR_TOP_INPUTS)
	@status=0; \
	for corner in $(IR_CORNERS); do \
	  $(MAKE) --no-print-directory ir-top IR_CORNER=$$corner IR_OUT=$(IR_DIR)/$$corner || status=1; \
	done; \
	exit $$status
