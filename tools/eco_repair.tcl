# Repair of the ECO pays more area for slack than the layout tool's default
# price, and where the worst end still misses it goes on to close the ends
# within reach. Without this it stopped 80 ps short on the new cones, since
# further steps "gained less than they cost" (RSZ-9933).
set_opt_config -area_per_period 20 -close_reachable 1 -effort high
