# the drain ends after 511 cycles, one edge before its limit
s/drain_count == 9'd511/drain_count == 9'd510/
