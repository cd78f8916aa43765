# Ray traversal unit top
export DESIGN_NAME = rtu_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Partitions as views of their placed blocks
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/rtu_slice/views/rtu_slice.lef \
  $(PROJECT_DIR)/build/flow/rtu_sched/views/rtu_sched.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/flow/rtu_slice/views/rtu_slice_slow.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched/views/rtu_sched_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PROJECT_DIR)/build/flow/rtu_slice/views/rtu_slice_fast.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched/views/rtu_sched_fast.lib

# Floorplan
export TOP_CHANNEL = 9.6
export TOP_EDGE = 4
export TOP_WEST_BAND = 16
export TOP_AXI_WIDTH = 12
export TOP_MIDDLE_BAND = 10
export TOP_SOUTH_BAND = 10
export TOP_KEEPOUT_PCT = 15
export PIN_EDGE_LINKS = bottom
export PIN_EDGE_HOST = left
export PIN_EDGE_AXI = top
export PIN_EDGE_CLOCKS = right
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_top.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/top_layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_global_place.tcl
export FLOW_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export FLOW_SCAN_ENABLE_CHAIN = 6
export FLOW_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/repair_setup.tcl
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/rtu_top_func.sdc
export SCAN_CHAINS = axi_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]
export SCAN_BAND_ROWS = 10

# Clock tree. The tree is balanced to the partitions' own latencies, which
# their views give as clock tree paths. The SDC is read again once the tree
# is built, so that the port budgets count from the registers' mean arrival.
export FLOW_SDC = $(PROJECT_DIR)/constraints/rtu_top_flow.sdc
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts_repair.tcl
# Repairs after the tree estimate wires from the extraction rules, a setting
# of the router's own that stands in tools/
export FLOW_ESTIMATE_TCL = $(PROJECT_DIR)/tools/estimate_rules.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps over the 5 ps uncertainty: 5 ps for the ECO
# revision's uncertainty and about 5 ps that flat timing reads worse than the
# views
export HOLD_SLACK_MARGIN = 10
# Repairs leave a fifth of each slew and capacitance limit in hand. At none,
# the routed top kept one pin at 123.4 ps against sign-off's 110 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Repair after the tree and after global routing keeps the port buffers. It
# had taken the one off ray_valid, and sign-off wants a buffer at every port
# that switches; the ECO puts back any that placement repair took.
export SKIP_BUFFER_REMOVAL = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_route_layers.tcl

# Flip-chip bumps, given to sign-off as its supply feed points
export BUMP_PITCH = 30
export BUMP_PAD = 16

# GDS, with the partitions' own
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/rtu_slice/results/asap7/rtu_slice/base/6_final.gds \
  $(PROJECT_DIR)/build/flow/rtu_sched/results/asap7/rtu_sched/eco/6_final.gds

# Last repairs on the routed database (flow/scripts/eco.tcl): hold to the
# same margin on the extracted wires, where the flow's estimate had read one
# scan endpoint 3.7 ps better than sign-off, slew and capacitance, the port
# buffers, and the tree's drive
export ECO_STEPS = clock_drive port_buffers design hold
export ECO_CLOCK_SLEW_PS = 75
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 20
