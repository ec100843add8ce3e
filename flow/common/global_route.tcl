# =============================================================================
# global_route.tcl  Global routing, timing and antenna repair
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/global_route.tcl

# The tree is evened out again on the global routes, where the leaves'
# wires are priced as routed.
if {[file exists flow/$::flow_block/balance.tcl]} {
    source flow/$::flow_block/balance.tcl
    source flow/common/clock_balance.tcl
}

flow_propagated_constraints

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set inputs [expr {[info exists ::port_buffer_inputs] && $::port_buffer_inputs ? [flow_buffer_inputs $::port_buffer_cell] : {}}]
if {[flow_buffer_ports $::port_buffer_cell] + [llength $inputs]} {
    detailed_placement
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# First route
# -----------------------------------------------------------------------------
# Without -allow_congestion the stage stops on any overflow, and the
# congestion report shows where.
flow_global_route $::flow_reports/grt_first_congestion.txt -verbose \
    -congestion_iterations 100 -congestion_report_file $::flow_reports/grt_congestion.rpt

estimate_parasitics -global_routing
flow_report_timing $::flow_reports/grt_first

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
if {[info exists ::cts_balance_buffers] && $::grt_balance} {
    clock_balance_level $::flow_reports/grt_balance.txt global_routing
    detailed_placement
}
repair_design
repair_timing -setup -setup_margin $::grt_setup_margin
detailed_placement
flow_global_route $::flow_reports/grt_setup_congestion.txt -end_incremental \
    -congestion_report_file $::flow_reports/grt_congestion.rpt

# Hold is repaired on fresh routes. Setup repair also changes clock nets,
# and within the same incremental round their estimate still went by the
# old routes: at the top 4,303 hold cells went onto bank outputs that met
# hold by 79 ps once the round was routed.
estimate_parasitics -global_routing
global_route -start_incremental
flow_repair_hold -setup_margin $::grt_setup_margin -hold_margin $::grt_hold_margin
detailed_placement
check_placement -verbose
flow_global_route $::flow_reports/grt_congestion.txt -end_incremental \
    -congestion_report_file $::flow_reports/grt_congestion.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
flow_repair_antennas $::flow_reports/grt_antenna.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
flow_report_timing     $::flow_reports/grt
flow_report_area       $::flow_reports/grt_area.txt
flow_report_wires      $::flow_reports/grt_wires.txt
flow_check_constrained $::flow_reports/grt_check_setup.txt
flow_check_supplies
flow_hook after_global_route

flow_hook before_save
flow_save
