# Clock crossings, resets and variation of every level

# Crossings
# clk_ring and clk_core are asynchronous, and every path between them ends in
# a ring node's synchronisers or in its held handshake data. We bound those
# paths to one clk_core period, so that the held bits arrive together, and
# drop their hold checks, which mean nothing between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Resets
# The reset pins are asynchronous and feed two-flop synchronisers only. We
# bound each to one period of the clock it is synchronised into and drop its
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
