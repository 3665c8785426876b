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
