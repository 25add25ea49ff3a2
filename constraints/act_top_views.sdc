# timing views for chip integration
# The chip drives the clock pin from its own tree, so the clock port has no driving cell here, which
# write_timing_model would otherwise count into every arc of the view. It has the transition that the
# mode files' driver of clk, a BUFx4_ASAP7_75t_L, gives the port instead, since sign-off timed the top
# behind that edge: 16.4 to 16.5 ps at SS, 11.2 to 11.6 at TT and 8.8 to 9.1 at FF on the final top
# of release 1.1, rounded up to the next whole ps. A chip that delivers a slower edge writes the views
# again with its own.

# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_input_transition [dict get {SS 17 TT 12 FF 10} $::env(VIEWS_CORNER)] [get_ports clk]

# axi_clk is the output of the divider's clock gate, one high phase of core_clk in every second cycle.
# Its source is the clock port because OpenSTA does not return from a generated clock whose source is the gate's own CLK pin.
# flow/views.tcl finds the AXI4-Lite ports by their budgets against it, and deletes it before the
# model is written, so that the view times its registers against clk.
set axi_gate [get_full_name [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_div*" *]]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins $axi_gate/GCLK]

# The data inputs take no driving cell either, because flow/views.tcl gives each input's margins a
# table over the transition at the pin, which the chip supplies, and a driving cell would fix that
# transition and count its own delay into every margin. The common file's set_driving_cell is passed
# over while it is read.
rename set_driving_cell set_driving_cell_of_the_modes
proc set_driving_cell {args} {}
source constraints/act_top_common.tcl
rename set_driving_cell {}
rename set_driving_cell_of_the_modes set_driving_cell
