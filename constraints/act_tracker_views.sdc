# timing views for the top
# The top drives the clock pin from its own tree, so the clock port has no driving cell here, which
# write_timing_model would otherwise count into every arc of the view. It has the transition that the
# top's buffer beside each clock pin delivers instead, for the corner being written, about 1 ps above
# the largest on the final top of release 1.1 (18.7 to 20.0 ps at SS, 13.5 to 14.4 at TT and 11.0 to
# 12.0 at FF with the extracted parasitics). Without it the view's clock tree starts from an ideal
# edge, and the partition's first clock buffer is faster in the view than behind the top's buffer.
# The own check clock-pins holds the top to these figures.

create_clock -name core_clk -period 1176 [get_ports clk]
set_input_transition [dict get {SS 21 TT 15 FF 13} $::env(VIEWS_CORNER)] [get_ports clk]

# The data inputs take no driving cell either, because flow/views.tcl gives each input's margins a
# table over the transition at the pin, which the level above supplies, and a driving cell would fix
# that transition and count its own delay into every margin. The common file's set_driving_cell is
# passed over while it is read.
rename set_driving_cell set_driving_cell_of_the_modes
proc set_driving_cell {args} {}
source constraints/act_tracker_common.tcl
rename set_driving_cell {}
rename set_driving_cell_of_the_modes set_driving_cell
