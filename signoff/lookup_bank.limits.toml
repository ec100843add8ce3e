# Lookup bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram7_128x64 = 2.0, fakeram_256x64 = 5.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: a square at 52% utilization, side 126.57 um
# taken up to 126.63 um (a whole number of rows)
[[goal]]
figure = "die_area_um2"
min = 16000.0
max = 16040.0
