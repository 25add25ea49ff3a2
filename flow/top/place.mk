export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/top/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/top/repair.tcl
