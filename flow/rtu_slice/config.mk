# Node slice partition
export DESIGN_NAME = rtu_slice
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Node memory: typical view only, read at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOOR_UTILIZATION = 52
export FLOOR_ASPECT = 0.9
export FLOOR_MARGIN = 0.54
# The pin channel between two facing SRAMs holds their half's bank select and
# the hold buffers on their inputs: about five a pin on 2 x 138 inputs, some
# 120 um2, against some 740 um2 of rows left between the halos.
export SLICE_CHANNEL = 10.8
export PIN_EDGE_SCHEDULER = right
export PIN_EDGE_LINKS = bottom
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/block_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/slice_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_block.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# A target density of 0.6 leaves whitespace beside the cells for the ECO's
# hold and slew buffers
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/repair_setup.tcl
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/rtu_slice_func.sdc
export SCAN_CHAINS = core_clk scan_in scan_out
export SCAN_BAND_ROWS = 10

# Clock tree. The SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean arrival, and timing is repaired then.
export FLOW_SDC = $(PROJECT_DIR)/constraints/rtu_slice_flow.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps over the 5 ps uncertainty: 5 ps for the ECO
# revision's uncertainty and about 5 ps that flat timing reads worse than the
# block alone
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/repair_options.tcl

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
