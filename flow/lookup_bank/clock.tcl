# =============================================================================
# clock.tcl  Lookup bank clock tree settings
# =============================================================================

# LVT buffers keep the tree short without spending SLVT share.
set ::cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts_root_buffer BUFx16f_ASAP7_75t_L

# Port registers must stay within 30 ps of the mean arrival, so the whole
# tree is bounded to that.
set ::cts_max_skew 30
