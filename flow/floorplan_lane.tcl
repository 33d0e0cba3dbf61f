# Lane floorplan hook

# Swap flops for scan flops before the grid is built
source $::env(FLOW_DIR)/scan_swap.tcl
