# =============================================================================
# route_hooks.tcl  Layout tool commands of the routing stages
# =============================================================================

namespace eval hook {}

# -----------------------------------------------------------------------------
# After global routing
# -----------------------------------------------------------------------------
# Paths within 50 ps of failing, each with its share of logic, wire and skew.
proc hook::after_global_route {} {
    report_failing_paths -format tsv -scene ss -slack_max 50 -max_count 40 \
        -file $::flow_reports/grt_near_paths.tsv
}

# -----------------------------------------------------------------------------
# After detailed routing
# -----------------------------------------------------------------------------
# Repair on extracted wires, routed again in place, with the hold cells free.
# A round that loses more than it gains is taken back by the tool itself.
# Hold repair keeps nothing in hand beyond the level's margin. A round called
# for one slew miss otherwise padded 351 ends that met it, and turned the
# hit_credit buffer of the 1.125 GHz top into a delay cell, 34 ps at SS.
proc hook::after_detail_route {} {
    if {[llength $::flow_hold_cells]} { unset_dont_use $::flow_hold_cells }
    repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $::flow_platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
    if {[llength $::flow_hold_cells]} { set_dont_use $::flow_hold_cells }
}
