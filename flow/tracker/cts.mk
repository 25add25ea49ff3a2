# the tree is built for the timing views only, port budgets are applied after it
export SKIP_CTS_REPAIR_TIMING = 1
