# detailed route passes
# each of the router's first three passes takes about an hour of fourteen
# threads at this size (run 008: 8.6 and 10.1 CPU hours for the first two),
# and the passes after them only work where violations remain. The first
# routed pass stops after a bounded number of passes, so that the layout is
# streamed and judged whole; the violations left are sign-off's to count.
set ::env(DETAILED_ROUTE_END_ITERATION) 4
utl::info FLW 893 "detailed route ends after iteration $::env(DETAILED_ROUTE_END_ITERATION)"
