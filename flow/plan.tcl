# plain channels between the slices
set plan_channel 12.0

# pass-through and input registers above the slices
set plan_north_band 30.0

# the output buffer's SRAMs stand upright below the slices, 84 um and halos
set plan_south_band 94.0

# die width over height
set plan_die_ratio 1.2

# slice starting utilization, cells, taps and macros over the core
set plan_slice_utilization 0.62

# The slice outline is a whole number of sites and M5 tracks wide and of
# rows and M4 tracks tall, so that slices and their mirror images land on
# the top's placement grid and tracks.
set plan_grid_x 0.432
set plan_grid_y 2.16
