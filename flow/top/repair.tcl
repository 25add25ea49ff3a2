# the stage sets no dont-use list of its own, so repair would reach for the platform's excluded cells
set_dont_use $::env(DONT_USE_CELLS)
