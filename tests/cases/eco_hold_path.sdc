# expect: changed
# hold_after: ok
# hold_path: u_test.s3_group_result_word[14]$_SDFF_PN0_/D
# As eco_hold_few, with the reset path to one failing endpoint held to 20 ps
# of setup slack by a path delay of its own, so that no delay cell fits before
# that endpoint's pin and the ECO must put one on its hold path from
# u_read.s2_group_tag[0] (721 ps of setup through _38536_/A on the routed slice).
source $::env(ECO_CASE_BASE_SDC)
set_clock_uncertainty -hold 15 [get_clocks clk]
set_max_delay 692 -from [get_ports rst_n] -to [get_pins {u_test.s3_group_result_word[14]$_SDFF_PN0_/D}]
