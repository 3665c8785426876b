export PLATFORM = asap7
export DESIGN_NAME = ftu_top
export DESIGN_NICKNAME = ftu_top
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ftu_top_func.sdc

# cells, SRAMs and the placed slice, slow corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PROJECT_DIR)/build/ftu_slice/ftu_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PROJECT_DIR)/build/ftu_slice/ftu_slice_slow.lib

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

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
