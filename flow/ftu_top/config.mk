export PLATFORM = asap7
export DESIGN_NAME = ftu_top
export DESIGN_NICKNAME = ftu_top
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ftu_top_func.sdc

# cells, SRAMs and the placed slice, slow corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SLICE_DIR = $(WORK_HOME)/../ftu_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_DIR)/ftu_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_DIR)/ftu_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_DIR)/final/ftu_slice.gds

# repair at both corners, in every mode, with each corner's view of the slice
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_DIR)/ftu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_DIR)/ftu_slice_fast.lib
export TIMING_MODES = func shift capture
export CONSTRAINTS_STEM = $(PROJECT_DIR)/constraints/ftu_top
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ftu_top/die.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/ftu_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_EXCLUDE = u_phase_generator.*
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ftu_top/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/ftu_top/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ftu_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ftu_top/pdn_keepouts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# The top's SLVT share stays far under the specification's 28% (2 to 9%),
# so its repairs take SLVT cells freely.
export LIMIT_SLVT = 0

# clock tree, then repair with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# The top's SRAMs are clocked with the registers around them, by a copy of
# the nearest leaf driver (cts_repair.tcl).
export SRAM_CLOCK_AHEAD = 0
export SRAM_CLOCK_BUFFER =
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# The tree builder trades skew for setup slack unless a limit bounds it.
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -max_skew 40
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Repairs take no clock-class inverters (CKINVDC), which they had put on
# data and scan paths. The tree builder takes only its own buffer list. The
# flow gets DONT_USE_CELLS on make's command line, hence the override.
override DONT_USE_CELLS += CKINVDC*

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_report.tcl
# Sign-off extracts the routed wires again with another extractor and
# times them with another delay calculator. With the default context the
# flow's wire capacitance came out 13% above sign-off's at the median. With
# one layer of context it is within 6%, but at the top, where the clock
# wires are longer, sign-off still read hold up to 8.7 ps and setup at the
# DMA inputs up to 16 ps worse than the flow. The repair after detailed
# routing therefore keeps 14 ps of hold and 20 ps of setup in hand, for
# 5 ps at sign-off.
export EXTRACTION_ARGS = -context_depth 1
export ROUTE_SETUP_SLACK_MARGIN = 20
export ROUTE_HOLD_SLACK_MARGIN = 14
export SKIP_REPORT_METRICS = 1

# final timing of every mode on the extracted layout
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
