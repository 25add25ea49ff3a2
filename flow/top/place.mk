export PLACE_DENSITY = 0.62
# spare cells after global placement, then the chains, so that the spare flops are stitched
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export SCAN_STITCH_TCL = flow/top/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/top/repair.tcl
