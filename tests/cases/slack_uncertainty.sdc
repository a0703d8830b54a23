# Functional mode with 100 ps of setup uncertainty on clk: a bad input of make slack-cases,
# on which the routed layout must miss setup
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_clock_uncertainty -setup 100 [get_clocks clk]
