# Timing repair may pay more area for speed than the layout tool's default price, and keeps
# closing the ends within reach where the worst ones still miss.
set_opt_config -area_per_period 20 -close_reachable 1
