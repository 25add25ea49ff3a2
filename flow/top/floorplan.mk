# outline from the partition's size
-include $(LEVEL_DIR)/outline.mk

# partitions, keep-out, register files, pins, scan flops and grid
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/top/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/top/pdn.tcl

# layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
