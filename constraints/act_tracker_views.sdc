# timing views for the top
# The top drives the clock pin from its own tree, so the clock port has no driving cell here, which
# write_timing_model would otherwise count into every arc of the view. It has the transition that the
# top's buffer beside each clock pin delivers instead, for the corner being written (19.1 to 19.8 ps
# at SS, 13.7 to 14.3 at TT and 11.1 to 11.8 at FF on the top's clock-tree database of run 10).
# Without it the view's clock tree starts from an ideal edge, and the partition's first clock buffer
# is faster in the view than behind the top's buffer.

create_clock -name core_clk -period 1176 [get_ports clk]
set_input_transition [dict get {SS 20 TT 14 FF 12} $::env(VIEWS_CORNER)] [get_ports clk]

source constraints/act_tracker_common.tcl
