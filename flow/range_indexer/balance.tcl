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

# On the global routes the spine's leaves read up to 100 ps later than the
# placement estimate, while the bands and banks read as estimated. Evening
# them out again there took 780 more buffers, and the spine beside the
# middle channel then asked for 150% of its tracks, so the second pass is
# off and repair takes the rest.
set ::grt_balance 0
