# Node slice settings as the floorplan check reads them, with the links
# wrongly on the north edge; check-floorplan-test expects the check to fail
export FLOOR_UTILIZATION = 52
export PIN_EDGE_SCHEDULER = right
export PIN_EDGE_LINKS = top
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = core_clk scan_in scan_out
