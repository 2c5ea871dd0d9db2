# Clocks, mode and port electrical settings of every level
set core_period [dict get {func 943.4 shift 10000.0} $mode]
set ring_period [dict get {func 8000.0 shift 10000.0} $mode]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable, 0 in functional operation and 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Mean clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]
