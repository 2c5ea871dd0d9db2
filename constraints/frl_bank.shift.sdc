# frl_bank, scan shift mode
set mode shift
source constraints/frl_common.sdc

# Port budgets
# Outside the die a scan port has 3 ns of the 10 ns shift clock, and the top
# adds up to 400 um of wire between its west pins and our edge. We allow 4 ns
# outside our edge for every port, functional ones included.
set shift_budget 4000

# clk_core: request, response and scan chains 1 to 3
set core_inputs [get_ports {req_valid req_data* scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data* scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_ring: ring and scan chain 0
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[0]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[0]}]
set_input_delay {*}$ring_clock -max $shift_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $shift_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

source constraints/frl_async.sdc

# Macros
# The macros have only typical timing views, so they carry 10% of variation.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
