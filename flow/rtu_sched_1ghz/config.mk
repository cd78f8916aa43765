# Ray scheduler, 1 GHz grade: revision A's settings with the grade's constraints
include $(PROJECT_DIR)/flow/rtu_sched/config.mk
export DESIGN_NICKNAME = rtu_sched_1ghz

# Revision A's outline, so that the grade drops into its site
export FLOOR_OUTLINE = 125.28 125.28

export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_sched_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_sched_flow.sdc

# SLVT share after the last repairs (flow/scripts/vt_share.tcl). Setup repair
# left 25.9% of the cells in SLVT, and 1,949 of them with over 100 ps of slack.
export VT_SHARE_PCT = 24
export VT_SHARE_MARGIN_PS = 30
