set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/variation.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ru ingress
set ingress [get_ports {ru*_axis_tdata* ru*_axis_tvalid ru*_axis_tlast}]
set_input_delay {*}$core -max 285 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 285 [get_ports ru*_axis_tready]
set_output_delay {*}$core -min 0 [get_ports ru*_axis_tready]

# du egress
set egress [get_ports {du_axis_tdata* du_axis_tvalid du_axis_tlast du_axis_tuser}]
set_output_delay {*}$core -max 320 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 320 [get_ports du_axis_tready]
set_input_delay {*}$core -min 0 [get_ports du_axis_tready]

# u-plane pass-through
# Its two register stages have no reset, because the bus has no ready signal
# and must keep exactly two cycles of latency through a core reset.
set_input_delay {*}$core -max 360 [get_ports upb_in_*]
set_input_delay {*}$core -min 0 [get_ports upb_in_*]
set_output_delay {*}$core -max 360 [get_ports upb_out_*]
set_output_delay {*}$core -min 0 [get_ports upb_out_*]

# ahb-lite configuration, with its reset released on fabric_clk
set ahb_budget 715
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains
# Chain 47 holds the top's fabric_clk flops, and every other chain is on
# core_clk. Each port takes its mode's share of its chain's clock period.
set core_in {}
set core_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]
set_input_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] [get_ports {scan_in[47]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[47]}]
