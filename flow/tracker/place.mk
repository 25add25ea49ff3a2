export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = flow/tracker/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/tracker/repair.tcl
