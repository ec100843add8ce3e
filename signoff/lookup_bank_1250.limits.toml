# Lookup bank partition, 1.25 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

# The grade's share of the 2% static IR budget; the top takes the other 1.4%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM estimates scaled with the clock from their 1.125 GHz values
# (5 mW and 2 mW) by 1.25 / 1.125
[power]
macro_mw = { fakeram7_64x256 = 5.56, fakeram7_128x64 = 2.22, fakeram_256x64 = 5.56 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Same outline as the 1.125 GHz bank, so that the grade is a drop-in
# replacement: the 126.63 um square fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 16000.0
max = 16040.0
