# Crockett-FRL flow bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power is an estimate of the specification, 4 mW a macro
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_32x46 = 4.0
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline frozen at RTL freeze (9,236.8 um2 from the starting utilisation)
[[goal]]
figure = "die_area_um2"
max = 9237
