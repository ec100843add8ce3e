# =============================================================================
# balance.tcl  Indexer top leaf balancing settings
# =============================================================================

# Register groups and banks that the tree reaches more than 8 ps ahead of
# its latest group get delay in front of them, each bank counted at the
# insertion delay of its timing view. Port registers must stay within
# 44.5 ps of each other.
set ::cts_balance_clock     core_clk
set ::cts_balance_pin       core_clk
set ::cts_balance_tolerance 8
set ::cts_balance_rounds    12
set ::cts_balance_buffers   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                             BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The spine's branches are mostly wire and the bands' and banks' mostly
# buffers, and the two scale apart between the corners. The groups are
# balanced on the mean of their slow and their scaled fast arrivals, so
# that neither corner takes the whole spread.
set ::cts_balance_fast_weight 0.5

# There is no second pass on the global routes. With estimates from the
# extraction rules the routed leaves read as placed, and in release 1.0,
# on estimates without them, a second pass took 780 more buffers and the
# spine beside the middle channel asked for 150% of its tracks.
set ::grt_balance 0
