# every end within reach is closed, and the repair does not stop early where
# the worst end first looks out of reach, which left the bus read paths up to
# 2.4 ns short in one of two otherwise alike runs
set_opt_config -close_reachable 1 -effort high
