# =============================================================================
# finish.tcl  Fill, final checks, database and extracted timing
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/finish.tcl

flow_propagated_constraints

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
# Repair took SLVT cells wherever a path was short at the time. On the routed
# wires each SLVT cell whose output keeps the level's setup margin with the
# RVT cell, else the LVT one, takes it. The flavours share footprints and
# pins, so no wire changes, and a slower cell only adds hold slack. Cells of
# the clock network keep their flavour, since their delay is the tree's, and
# so do cells on no timed path, such as the scan enable's tree under case
# analysis, whose slew the swap cannot see: swapped, ten of its flop pins
# reached 325.5 ps at sign-off against the 320 ps limit.
if {[info exists ::vt_setup_margin]} {
    set vt_spef [file rootname [flow_setting FLOW_OUTPUT]]_vt.spef
    extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
    write_spef $vt_spef
    foreach corner $::flow_corners { read_spef -corner $corner $vt_spef }

    set swapped [dict create R 0 L 0]
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master]} continue
        if {[string match ICG* $master]} continue
        if {[regexp {^(clkbuf|clkload|clock_balance|macro_clock)} [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} continue

        # A flop's data pins see the setup time of the new flavour.
        set pins [get_pins -of_objects $cell -filter "direction != internal"]
        set done 0
        foreach flavour {R L} {
            set other [lindex [get_lib_cells -quiet */[regsub {_SL$} $master _$flavour]] 0]
            if {$other eq ""} continue
            replace_cell $cell $other
            set worst Inf
            foreach pin $pins { set worst [expr {min($worst, [get_property $pin slack_max])}] }
            if {$worst >= $::vt_setup_margin && $worst < 1e30} {
                dict incr swapped $flavour
                set done 1
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        if {!$done} { incr kept }
    }
    puts "vt: [dict get $swapped R] SLVT cells to RVT, [dict get $swapped L] to LVT, $kept kept"
    puts [format "vt: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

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
