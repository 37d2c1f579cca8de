# detailed route passes
# each of the router's first passes takes about an hour of fourteen threads at
# this size (run 011: 41 minutes and 8.8 CPU hours for the first, 56,420
# violations after it; run 008, eight threads: the second pass took 80
# minutes and left 13,053 of 61,098), and the sign-off run after it takes
# about two hours more. The route stage ends after the second pass, so that
# the layout is streamed and judged whole within one working day; the
# violations left are sign-off's to count.
set ::env(DETAILED_ROUTE_END_ITERATION) 1
utl::info FLW 893 "detailed route ends after iteration $::env(DETAILED_ROUTE_END_ITERATION)"
