# clk to pclk
# acknowledges, the interrupt level and the core reset enter pclk through two-flop synchronizers, and
# read data is held until the synchronized acknowledge is seen, so one clk period bounds every path
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the synchronizers and the handshake protect the capture, so there is no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk
# requests enter clk through a two-flop synchronizer, and address and write data are held until
# the synchronized request is seen, so one clk period bounds every path
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the synchronizer and the handshake protect the capture, so there is no hold requirement
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
