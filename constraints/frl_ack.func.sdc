# frl_ack, functional mode
set mode func
source constraints/frl_common.sdc

# Port budgets
# Jobs come from the merge in the top's strip, up to 300 um west of our north
# edge, about 210 ps of register output and repeated wire. Inside, job_valid
# enables one of 64 job entries, so we split that interface evenly. The slot
# release leaves a flop and the top needs the same wire back plus its credit
# count, so it gets 60% outside. Headers and ACK beats come from and go to the
# top's pin registers right above us, about 100 ps away, while inside the
# second header beat is compared and written to the header store and
# ack_ready steers 257 bits of the egress. Those two interfaces take 30% of
# the period outside our edge.
set job_budget [expr {0.5 * $core_period}]
set free_budget [expr {0.6 * $core_period}]
set edge_budget [expr {0.3 * $core_period}]
set ring_budget [expr {0.45 * $ring_period}]

# clk_core: job
set_input_delay {*}$core_clock -max $job_budget [get_ports {job_valid job_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {job_valid job_data*}]

# clk_core: slot release
set_output_delay {*}$core_clock -max $free_budget [get_ports free_valid]
set_output_delay {*}$core_clock -min 0 [get_ports free_valid]

# clk_core: header
set_input_delay {*}$core_clock -max $edge_budget [get_ports {hdr_valid hdr_data* hdr_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_valid hdr_data* hdr_last}]
set_output_delay {*}$core_clock -max $edge_budget [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# clk_core: egress
set_output_delay {*}$core_clock -max $edge_budget [get_ports {ack_valid ack_data* ack_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {ack_valid ack_data* ack_last}]
set_input_delay {*}$core_clock -max $edge_budget [get_ports ack_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ack_ready]

# clk_core: scan chains 1 to 3
set_input_delay {*}$core_clock -max $free_budget [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max $free_budget [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# clk_ring: ring
set_input_delay {*}$ring_clock -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# clk_ring: scan chain 0
set_input_delay {*}$ring_clock -max $ring_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[0]}]

source constraints/frl_async.sdc

# Macros
# The header macros have only a typical timing view, so they carry 10% of
# variation.
set macros [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
