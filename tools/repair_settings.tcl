# Repair settings of the router

# Let setup repair go on where the clock stays missed, closing the ends that
# are within reach. Without it the repair stops early once its first steps
# leave the worst end over a tenth of the period short. The setting is stored
# in the design, so the later stages keep it.
set_opt_config -close_reachable 1
