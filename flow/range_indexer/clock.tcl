# =============================================================================
# clock.tcl  Indexer top clock tree settings
# =============================================================================

set ::cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::cts_root_buffer BUFx16f_ASAP7_75t_L

# The banks stay on the tree, which reaches each bank's clock pin early by
# the insertion delay that the bank's timing view gives, so that the bank's
# registers and the top's are clocked together.
set ::cts_tree_blocks {lookup_bank}

# The builder keeps 54 ps of its limit back for legalizing and routing. At
# 30 ps that left it no room, and it built a tree with 175 ps of skew and
# its root buffer at the far corner, so it gets the 63 ps that it asks for
# and the leaves are evened out after it.
set ::cts_max_skew 63

source flow/range_indexer/balance.tcl

# Tree cells stand at most 100 um apart. In one 1.25 GHz build the trunk
# ran unbuffered for up to 370 um, which left 0.40 ns of slew at the next
# buffer against the 0.32 ns limit.
set ::cts_buffer_distance 100

# The repair moves cells off the supply rails that sag most. The tree's
# cells stay where the builder set them.
set ::cts_keep_tree 1
