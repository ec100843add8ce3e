# =============================================================================
# legalize.tcl  Electrical repair, legal placement and trial routing
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
# Ports in ::repair_free_ports lose their case analysis for the electrical
# repair alone, so that a net held constant in the flow, such as the scan
# enable, still gets a buffer tree for its slew in the mode that drives it.
estimate_parasitics -placement
if {[info exists ::repair_free_ports]} {
    foreach port $::repair_free_ports { unset_case_analysis [get_ports $port] }
}
repair_design
flow_constraints
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $::flow_reports/legal
flow_report_area   $::flow_reports/legal_area.txt
flow_hook after_legalize

flow_hook before_save
flow_save

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A trial global route shows where the channels crowd. It is not kept.
global_route -allow_congestion -verbose \
    -congestion_report_file $::flow_reports/legal_congestion.rpt
