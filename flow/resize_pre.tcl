# fanout limit for the repair after global placement (see PLACE_MAX_FANOUT in
# the backend configuration)
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
utl::info FLW 873 "placement repair buffers each net to at most $::env(PLACE_MAX_FANOUT) loads"
