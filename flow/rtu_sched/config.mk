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

# Last repairs on the routed database (flow/scripts/eco.tcl). One gated
# branch of the tree reached 80.7 ps at clkbuf_2_1__f__008244_/A at the slow
# corner, over the 80 ps that the clock trees are built to; its driver is
# made stronger until every tree pin has 2 ps in hand. The stronger drivers
# move their branches' arrivals, which took fast-corner hold from +6.0 to
# -0.2 ps, so hold is repaired after them to 5 ps over the uncertainty.
export ECO_STEPS = clock_drive hold
export ECO_CLOCK_SLEW_PS = 78
export ECO_HOLD_MARGIN = 5
