# =============================================================================
# layout_hooks.tcl  Layout tool commands beyond OpenROAD's
# =============================================================================

namespace eval hook {}

# -----------------------------------------------------------------------------
# After global placement
# -----------------------------------------------------------------------------
# Paths within 100 ps of failing, each with its share of logic, wire and skew.
proc hook::after_place {} {
    report_failing_paths -format tsv -scene ss -slack_max 100 -max_count 40 \
        -file $::flow_reports/place_near_paths.tsv
}

# -----------------------------------------------------------------------------
# After legal placement
# -----------------------------------------------------------------------------
# Crowded places of a trial route, worst first, as a DRC report.
proc hook::after_legalize {} {
    check_routability -allow_congestion -report_file $::flow_reports/legal_routability.rpt
}
