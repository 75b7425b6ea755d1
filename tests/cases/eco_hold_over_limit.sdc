# expect: not_applied_over_limit
# 12 ps more hold uncertainty leaves hundreds of endpoints failing, more
# than an ECO should mend, so the database must stay as routed.
source $::env(ECO_CASE_BASE_SDC)
set_clock_uncertainty -hold 20 [get_clocks clk]
