# clock crossings
# core_clk and fabric_clk are asynchronous. Every path between them ends at a
# synchronizer or at a register that a synchronized toggle qualifies, while
# the crossing's address, data and read data stay held. One core period keeps
# each path well inside the synchronizers' two cycles, and hold between the
# clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core reset
# The pin is asynchronous and reaches only the first stage of the reset
# synchronizer, so it is bounded like a crossing and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
