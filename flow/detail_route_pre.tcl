# detailed route passes
# each of the router's first passes takes about an hour of fourteen threads at
# this size (run 009: 9.1 CPU hours for the first, 53,132 violations after
# it), and the sign-off run after it takes hours more. The first routed pass
# stops after the first pass, so that the layout is streamed and judged whole
# within one working day; the violations left are sign-off's to count.
set ::env(DETAILED_ROUTE_END_ITERATION) 0
utl::info FLW 893 "detailed route ends after iteration $::env(DETAILED_ROUTE_END_ITERATION)"
