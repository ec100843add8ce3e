# =============================================================================
# route.tcl  Detailed routing and repair on routed wires
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/route.tcl

flow_propagated_constraints

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::flow_reports/route_drc.rpt -verbose 1
flow_hook after_detail_route

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Each repair round routes the changed nets again.
for {set round 1} {$round <= 3} {incr round} {
    if {[flow_repair_antennas $::flow_reports/route_antenna.rpt] == 0} break
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::flow_reports/route_drc.rpt -verbose 1
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
flow_report_wires $::flow_reports/route_wires.txt
set markers [flow_check_drc $::flow_reports/route_check_drc.rpt]
flow_check_supplies

flow_hook before_save
flow_save

flow_extracted_timing $::flow_reports/route
