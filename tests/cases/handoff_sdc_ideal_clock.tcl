# expect: figures differ from the original SDC's by more than 1 ps
# A standalone SDC that leaves the clock tree ideal, so that the port delays
# no longer meet the latency that they were resolved against.
unset_propagated_clock [all_clocks]
