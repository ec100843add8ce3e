# =============================================================================
# sdc_view.tcl  Constraints of one mode as the final layout reads them
# =============================================================================

# The stage is read without constraints (FLOW_SDC is empty), so that the
# mode's file is read once, exactly as sign-off reads it: after the clock tree,
# with its case analysis kept and its port budgets counted from the tree.
source flow/common/setup.tcl

set spef [file rootname [flow_setting FLOW_INPUT]].spef
foreach corner $::flow_corners { read_spef -corner $corner $spef }

set ::clock_tree_built 1
flow_read_sdc [flow_setting FLOW_MODE_SDC]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp [flow_setting FLOW_OUTPUT]
