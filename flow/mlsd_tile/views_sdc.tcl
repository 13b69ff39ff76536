set clock_period 903.3

# Input transitions of the timing views. write_timing_model gives each input a
# scalar setup and hold constraint, valid at the one transition the view is
# written with, and the tile's inputs get a maximum transition in every view
# (views.tcl) that the top must meet.
#
# The slow view, which sets the top's setup, is written at that limit: a
# slower edge lengthens the tile's input path, and the tile alone (sign-off
# parasitics, SS) lost 29 ps of setup on win_samples[71] from a BUFx4 driver to
# a 150 ps edge, and 88 ps at the 573 ps that the fourth top pass brought to
# tile[15] (flat timing -28.5 ps where the top's view read +66.7 ps).
# The typical and fast views, which set the top's hold, keep the sign-off
# driver (BUFx4), since a faster edge shortens the input path.
#
# The clock pin gets the edge that the top's tree brings to it, one leaf buffer
# beside each tile, in place of an ideal edge.
set tile_input_max_transition 150
set tile_clock_transition 40

if {$::env(TILE_CORNER) eq "slow"} {
  # the clock and derates without the inputs' driver, which would override
  # the transition
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  source constraints/mlsd_tile_clock.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  set_input_transition $tile_input_max_transition [all_inputs -no_clocks]
} else {
  source constraints/mlsd_tile_clock.sdc
}
source constraints/mlsd_tile_ports.sdc
set_input_transition $tile_clock_transition [get_ports clk]
