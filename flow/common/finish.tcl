# =============================================================================
# finish.tcl  Fill, final checks, database and extracted timing
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/finish.tcl

flow_propagated_constraints

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every gap in every row gets a filler, and the fillers join the supplies.
filler_placement $::fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
flow_check_supplies
flow_check_empty_sites
set markers [flow_check_drc $::flow_reports/final_check_drc.rpt]
set antennas [check_antennas -report_file $::flow_reports/final_antenna.rpt]
set utilization [flow_report_area $::flow_reports/final_area.txt]
flow_report_wires $::flow_reports/final_wires.txt

flow_hook before_save
flow_save

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# Each corner reads the extracted file on its own, since one reading
# shared by both leaves the fast corner's hold a few ps off.
set output [flow_setting FLOW_OUTPUT]
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef [file rootname $output].spef
foreach corner $::flow_corners { read_spef -corner $corner [file rootname $output].spef }
flow_report_timing $::flow_reports/final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::flow_reports/final_limits.txt

puts [format "final: %.1f%% utilization, %d router markers, %d antenna violations" \
    $utilization $markers $antennas]
