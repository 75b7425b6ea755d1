# expect: changed
# hold_after: ok
# 7 ps more hold uncertainty than the flow's SDC leaves a few endpoints of
# the routed slice failing at FF, which the ECO must mend and route.
source $::env(ECO_CASE_BASE_SDC)
set_clock_uncertainty -hold 15 [get_clocks clk]
