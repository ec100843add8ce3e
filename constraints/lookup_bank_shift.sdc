# =============================================================================
# lookup_bank_shift.sdc  Lookup bank, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift holds every scan mux on SI and opens every clock gate.
set_case_analysis 1 [get_ports scan_enable]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
source constraints/ocv.sdc

# The SRAMs have a typical view only, so their delays carry twice the cells'
# derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port takes half the shift period outside.
set_input_delay  {*}$core -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
