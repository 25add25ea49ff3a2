# The tree is built without the stock repair, because the port budgets follow the tree. The post hook
# applies them and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tracker/cts_pre.tcl
export POST_CTS_TCL = flow/tracker/cts_post.tcl
export LEVEL_SDC = constraints/act_tracker_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
