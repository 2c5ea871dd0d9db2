# frl_top, functional mode
set mode func
source constraints/frl_common.sdc

# Port budgets
# The pin budgets are the specification's. Scan pins carry no data in this
# mode, and a quarter of the period outside leaves room for the wire from the
# west edge to the farthest partition.
set ring_budget [expr {0.45 * $ring_period}]
set scan_budget [expr {0.25 * $core_period}]
set ring_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[6] scan_in[10] scan_in[14] scan_in[18]}]
set ring_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[6] scan_out[10] scan_out[14] scan_out[18]}]
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[11] scan_in[12] scan_in[13] scan_in[15] scan_in[16] scan_in[17] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[19] scan_out[20] scan_out[21]}]

# clk_core: descriptor
set_input_delay {*}$core_clock -max 376 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_clock -max 376 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# clk_core: verdict
set_output_delay {*}$core_clock -max 423 [get_ports {verdict_valid verdict_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {verdict_valid verdict_data*}]
set_input_delay {*}$core_clock -max 423 [get_ports verdict_ready]
set_input_delay {*}$core_clock -min 0 [get_ports verdict_ready]

# clk_core: header
set_input_delay {*}$core_clock -max 470 [get_ports {hdr_valid hdr_data* hdr_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_valid hdr_data* hdr_last}]
set_output_delay {*}$core_clock -max 470 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# clk_core: ACK egress
set_output_delay {*}$core_clock -max 470 [get_ports {ack_valid ack_data* ack_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {ack_valid ack_data* ack_last}]
set_input_delay {*}$core_clock -max 470 [get_ports ack_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ack_ready]

# clk_core: scan chains
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Scan chains are left out of this mode
# scan_en is held at 0 by case analysis here, so no scan flop selects its
# SI pin and the chains carry no data. The partitions' timing views keep
# their arcs into scan_in all the same, which made the chains from the west
# edge the worst paths of the mode. Their setup is timed in shift mode, and
# the testbench checks that scan_en stays low in every functional run. The
# hold checks stay, so that every scan pin keeps a check in this mode.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -through [get_pins u_*/scan_in*]
set_false_path -setup -through [get_pins u_*/scan_out*]

# clk_ring: ring
set_input_delay {*}$ring_clock -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# clk_ring: scan chains
set_input_delay {*}$ring_clock -max $ring_budget $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $ring_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

source constraints/frl_async.sdc
