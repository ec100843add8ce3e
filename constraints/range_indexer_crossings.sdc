# =============================================================================
# range_indexer_crossings.sdc  Bounds between the core and management clocks
# =============================================================================

# The request and done levels pass two-flop synchronizers, and the address,
# write flag and data (or read data) are sampled only after the synchronized
# level has risen, two periods of the receiving clock later. Every path
# between the clocks is therefore bounded to one core period, which keeps the
# words ahead of their level and the synchronizer inputs free of skew.
source constraints/core_period.sdc
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
