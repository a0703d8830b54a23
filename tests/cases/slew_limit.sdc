# Functional mode with a clock-pin slew limit of 30 ps: a bad input of make slack-cases, on
# which the routed layout must have pins over the limit
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition 30 -clock_path [get_clocks {clk hclk}]
