# Where some ends cannot meet, close the others all the same
set_opt_config -close_reachable 1

# Crosstalk repair off: no limit asks for it, and it added about 6,000 buffers after global routing
set_signoff_parts -noise_cures 0
