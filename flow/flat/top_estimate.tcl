# =============================================================================
# top_estimate.tcl  Placement parasitics of the top as SPEF
# =============================================================================

source flow/common/setup.tcl

# Nets held by case analysis get no estimate, and clock nets get one only
# while the clocks are propagated.
unset_case_analysis [get_ports {scan_enable scan_mode}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The wire values are the top's own, from its setup, as its stages use them.
estimate_parasitics -placement -spef_file [flow_setting FLOW_OUTPUT]
