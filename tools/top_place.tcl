# The top's cells take about an eighth of the spine's rows, so repair may spend area on speed, and it goes on closing
# the ends within reach after the worst end has stopped it.
set_opt_config -area_per_period 20 -close_reachable 1
