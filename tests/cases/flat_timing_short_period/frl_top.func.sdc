# The top's functional constraints with clk_core cut from 943.4 ps to 600 ps, which flat timing must fail in setup
source constraints/frl_top.func.sdc
create_clock -name clk_core -period 600 [get_ports clk_core]
