# =============================================================================
# place.tcl  Timing-driven global placement and placed timing
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

source flow/$::flow_block/place.tcl
flow_hook before_place

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set routability [expr {[info exists ::place_routability] && $::place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::place_density \
    -skip_initial_place
flow_lift_density_limits
estimate_parasitics -placement

flow_hook after_place
flow_report_timing $::flow_reports/place
flow_report_area   $::flow_reports/place_area.txt

flow_check_constrained $::flow_reports/place_check_setup.txt
flow_check_macros
flow_check_supplies

flow_hook before_save
flow_save

