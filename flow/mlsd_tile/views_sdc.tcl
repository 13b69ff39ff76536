set clock_period 903.3
source constraints/mlsd_tile_clock.sdc
source constraints/mlsd_tile_ports.sdc

# the top derates the model's arcs itself
unset_timing_derate
