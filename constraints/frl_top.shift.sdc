# frl_top, scan shift mode
set mode shift
source constraints/frl_common.sdc

# Port budgets
set shift_budget 3000
set ring_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[6] scan_in[10] scan_in[14] scan_in[18]}]
set ring_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[6] scan_out[10] scan_out[14] scan_out[18]}]
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[11] scan_in[12] scan_in[13] scan_in[15] scan_in[16] scan_in[17] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[19] scan_out[20] scan_out[21]}]

# clk_core: descriptor, verdict, header, ACK egress and scan chains
set core_inputs [concat [get_ports {desc_valid desc_data* verdict_ready hdr_valid hdr_data* hdr_last ack_ready}] $core_scan_in]
set core_outputs [concat [get_ports {desc_ready verdict_valid verdict_data* hdr_ready ack_valid ack_data* ack_last}] $core_scan_out]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_ring: ring and scan chains
set ring_inputs [concat [get_ports {ring_in_valid ring_in_data*}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data*}] $ring_scan_out]
set_input_delay {*}$ring_clock -max $shift_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $shift_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

source constraints/frl_async.sdc
