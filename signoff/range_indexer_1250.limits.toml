# Range-predicate indexer top, 1.25 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

# The grade's share of the 2% static IR budget; the bank takes the other 0.6%
[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets at the same fractions of the core period as at 1.125 GHz:
# 40% on the event link and 65% on the hit link
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Same outline as the 1.125 GHz top: 2:1 around two rows of four
# 126.63 um banks, 560.5 x 280.3 um
[[goal]]
figure = "die_area_um2"
max = 157200.0
