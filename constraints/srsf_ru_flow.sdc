set core_period 714

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set scan_budget 400
source constraints/srsf_ru_ports.sdc

# scan controls
# They stay free here, unlike in the sign-off modes, so that repair sees the
# shift paths and the flops behind clock gates whose test enable would be held.
# They switch only between shift cycles, so their paths are bounded by the
# 10 ns shift period rather than by one functional cycle.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_budget $scan_controls
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_controls
set_max_delay -from $scan_controls 10000
