# Node slice, 1 GHz grade: revision A's settings with the grade's constraints
include $(PROJECT_DIR)/flow/rtu_slice/config.mk
export DESIGN_NICKNAME = rtu_slice_1ghz

# Revision A's outline, so that the grade drops into its site
export FLOOR_OUTLINE = 114.144 102.912

export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_slice_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_slice_flow.sdc

# Last repairs on the routed database (flow/scripts/eco.tcl). Detailed
# routing left load_index[0] to an SRAM address pin at +0.3 ps of hold in
# the flow's timing, and sign-off read -0.2 ps at FF, so hold is repaired
# again on the extracted wires, to 5 ps over the uncertainty.
export ECO_STEPS = hold
export ECO_HOLD_MARGIN = 5
export VT_SHARE_PCT = 24
export VT_SHARE_MARGIN_PS = 30
