# outline from the synthesized area
-include $(LEVEL_DIR)/outline.mk

# macros, pins, scan flops and grid
export FOOTPRINT_TCL = flow/tracker/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/tracker/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/tracker/pdn.tcl

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
