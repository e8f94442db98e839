set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/variation.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ru ingress, from the top's port buffers
set ingress [get_ports {ru_axis_tdata* ru_axis_tvalid ru_axis_tlast}]
set_input_delay {*}$core -max 315 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 315 [get_ports ru_axis_tready]
set_output_delay {*}$core -min 0 [get_ports ru_axis_tready]

# reset, configuration, spine, hold and symbol inputs, registered on the top's side
set north_inputs [get_ports {rst_n cfg_* seq_* hold_req_* sym_next* sym_window sym_started* sym_start* sym_release*}]
set_input_delay {*}$core -max 150 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs

# energy, hold and symbol outputs, registered on the top's side
set north_outputs [get_ports {energy_* hold_rsp_* sym_ready* sym_fill_* sym_hdr_* sym_bank_busy* sym_event*}]
set_output_delay {*}$core -max 150 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# scan chains
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
