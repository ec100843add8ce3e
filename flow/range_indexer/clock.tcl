# =============================================================================
# clock.tcl  Indexer top clock tree settings
# =============================================================================

# The trunks run on M6 and M7 above the banks.
set_wire_rc -clock -layers {M6 M7}

set ::cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts_root_buffer BUFx16f_ASAP7_75t_L

# The banks stay on the tree, which reaches each bank's clock pin early by
# the insertion delay that the bank's timing view gives, so that the bank's
# registers and the top's are clocked together.
set ::cts_tree_blocks {lookup_bank}

# Port registers must stay within 30 ps of the mean arrival.
set ::cts_max_skew 30
