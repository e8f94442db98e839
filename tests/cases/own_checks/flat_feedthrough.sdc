# Every register path meets a 600 ps clock, but the feedthrough from ft_in
# through both partitions to ft_out has only the 180 ps that its port
# budgets leave, while its eight inverters need about 310 ps at SS.
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 50 [get_ports din]
set_input_delay {*}$outside -min 40 [get_ports din]
set_output_delay {*}$outside -max 50 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]

set_input_delay {*}$outside -max 200 [get_ports ft_in]
set_input_delay {*}$outside -min 0 [get_ports ft_in]
set_output_delay {*}$outside -max 200 [get_ports ft_out]
set_output_delay {*}$outside -min 0 [get_ports ft_out]
