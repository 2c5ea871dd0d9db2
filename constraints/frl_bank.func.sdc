# frl_bank, functional mode
set mode func
source constraints/frl_common.sdc

# Port budgets
# The top's registers sit in a strip about 22 um tall over the partitions.
# A request leaves the dispatch register there (about 60 ps to its output at
# SS) and crosses up to 300 um of strip, which costs about 150 ps with
# repeaters, before it reaches our north edge. Inside, every request bit goes
# straight into the B1 register and every output leaves a flop, so the bank
# needs only an input or output buffer, some wire and a setup time, about
# 100 ps. We therefore give the top 60% of the period outside our edge in
# both directions and keep 40%, less uncertainty, inside.
set core_budget [expr {0.6 * $core_period}]
set ring_budget [expr {0.45 * $ring_period}]

# clk_core: request
set_input_delay {*}$core_clock -max $core_budget [get_ports {req_valid req_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core_clock -max $core_budget [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# clk_core: response
set_output_delay {*}$core_clock -max $core_budget [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {rsp_valid rsp_data*}]

# clk_core: scan chains 1 to 3
set_input_delay {*}$core_clock -max $core_budget [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max $core_budget [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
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
# The macros have only typical timing views, so they carry 10% of variation.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
