# Amrum-SPF clock crossings

# Bound the register port handshake between the two clocks
# The clocks are asynchronous. Requests and acknowledges pass two-flop synchronizers, and the held address, data and read data are stable while sampled, so each path gets a delay bound and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
