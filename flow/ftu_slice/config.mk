export PLATFORM = asap7
export DESIGN_NAME = ftu_slice
export DESIGN_NICKNAME = ftu_slice
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ftu_slice_func.sdc

# cells and SRAMs, slow corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# repair at both corners, in every mode, the SRAMs' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TIMING_MODES = func shift capture
export CONSTRAINTS_STEM = $(PROJECT_DIR)/constraints/ftu_slice
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ftu_slice/die.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/ftu_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/ftu_slice/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/ftu_slice/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Repair after placement takes SLVT cells only for what fails without them,
# which holds the slice's share under the specification's 28%.
export LIMIT_SLVT = 1

# clock tree, then repair with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# The SRAMs are clocked one tree level ahead of their registers, which the
# read paths need at SS and the SRAM inputs can give (cts_repair.tcl).
export SRAM_CLOCK_AHEAD = 1
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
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
# flow's wire capacitance came out 13% above sign-off's at the median, and
# hold at FF read up to 10.7 ps better. With one layer of context the
# median is within 6% and the slice's hold agreed within 4 ps. The repair
# after detailed routing keeps 12 ps of hold in hand, for 5 ps at sign-off
# with room for the wider gap seen at the top.
export EXTRACTION_ARGS = -context_depth 1
export ROUTE_SETUP_SLACK_MARGIN = 5
export ROUTE_HOLD_SLACK_MARGIN = 12
export SKIP_REPORT_METRICS = 1

# final timing of every mode on the extracted layout
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
