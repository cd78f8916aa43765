# Ray scheduler partition
export DESIGN_NAME = rtu_sched
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export FLOOR_UTILIZATION = 50
export FLOOR_ASPECT = 1.0
export FLOOR_MARGIN = 0.54
export PIN_EDGE_SLICE0 = bottom
export PIN_EDGE_SLICE1 = left
export PIN_EDGE_SLICE2 = bottom
export PIN_EDGE_SLICE3 = right
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/block_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/sched_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_block.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/repair_setup.tcl
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/rtu_sched_func.sdc
export SCAN_CHAINS = core_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]
export SCAN_BAND_ROWS = 10

# Clock tree. The SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean arrival, and timing is repaired then.
export FLOW_SDC = $(PROJECT_DIR)/constraints/rtu_sched_flow.sdc
# The gated groups of the ray table spread over the whole block, and each
# gate's first buffer drove leaf buffers up to 91 um away, which read 73 to
# 79.8 ps at SS once extracted. No tree wire runs longer than 50 um here, so
# those branches get a buffer on the way.
override export CTS_ARGS += -distance_between_buffers 50
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps over the 5 ps uncertainty: 5 ps for the ECO
# revision's uncertainty and about 5 ps that flat timing reads worse than the
# block alone
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/repair_options.tcl

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Last repairs on the routed database (flow/scripts/eco.tcl). A tree driver
# is made stronger where a pin of its net reads over 74 ps at the slow
# corner, which keeps the room that the ECO revision needs under 80 ps, and
# hold is then repaired to 5 ps over the uncertainty. Since the tree's wires
# are held to 50 um neither step finds work here.
export ECO_STEPS = clock_drive hold
export ECO_CLOCK_SLEW_PS = 74
export ECO_HOLD_MARGIN = 5
