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

# ingress tready
# tready follows tlast through one gate. Both port budgets count from
# one reference register, and the router's timer derates its clock arrival
# late at the input and early at the output, with no reconvergence credit, so
# the derate counts twice on a path that no clock is on. The flow counts the
# late budgets from the mean arrival as a number, which cancels on this path
# at every corner, and leaves this path's hold to sign-off, which times it
# with the reference register as the sign-off modes give it. The early
# budgets keep the reference register, which is right at each corner.
set tlast [get_ports ru_axis_tlast]
set tready [get_ports ru_axis_tready]
set late_mean 0.0
foreach corner [sta::corners] {
    set late_mean [expr {max($late_mean, [mean_clock_arrival core_clk [$corner name]])}]
}
set_input_delay -clock core_clk -max [expr {315 + $late_mean}] $tlast
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $tlast
set_output_delay -clock core_clk -max [expr {315 - $late_mean}] $tready
set_output_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $tready
set_false_path -hold -from $tlast -to $tready
