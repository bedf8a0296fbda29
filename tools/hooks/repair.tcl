# Where some ends cannot meet, close the others all the same
set_opt_config -close_reachable 1
