# =============================================================================
# lookup_bank_func.sdc  Lookup bank, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
# The period is the speed grade's, and the budgets below follow from it.
source constraints/core_period.sdc
create_clock -name core_clk -period $::core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift is off in functional operation, so every scan mux and clock-gate test
# enable is held at its functional value.
set_case_analysis 0 [get_ports scan_enable]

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
# Each port meets a flop inside the bank with buffers alone between, and the
# top spends a cycle on the wire, so 65% of the period lies outside (578 ps
# at 889 ps, 520 ps at 800 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Reset and event link
set lookup_in  [get_ports {core_rst_n lookup_valid lookup_present lookup_key[*]}]
set lookup_out [get_ports lookup_credit]
set_input_delay  {*}$core -max $::core_link_budget_ps $lookup_in
set_input_delay  {*}$core -min 0   $lookup_in
set_output_delay {*}$core -max $::core_link_budget_ps $lookup_out
set_output_delay {*}$core -min 0   $lookup_out

# Hit entries
set entry_in  [get_ports entry_credit]
set entry_out [get_ports {entry_valid entry_last entry_count[*] entry_id[*]}]
set_input_delay  {*}$core -max $::core_link_budget_ps $entry_in
set_input_delay  {*}$core -min 0   $entry_in
set_output_delay {*}$core -max $::core_link_budget_ps $entry_out
set_output_delay {*}$core -min 0   $entry_out

# Register bus
set bus_in  [get_ports {bus_req bus_write bus_addr[*] bus_wdata[*]}]
set bus_out [get_ports {bus_ack bus_rdata[*] bus_pending bus_init}]
set_input_delay  {*}$core -max $::core_link_budget_ps $bus_in
set_input_delay  {*}$core -min 0   $bus_in
set_output_delay {*}$core -max $::core_link_budget_ps $bus_out
set_output_delay {*}$core -min 0   $bus_out

# Scan
# The top holds both ends of every bank chain low outside test mode, so in
# this mode the chain ends carry no path from the top and take half the
# period, as in shift.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $::core_half_period_ps [get_ports scan_enable]
set_input_delay  {*}$core -min 0   [get_ports scan_enable]
set_input_delay  {*}$core -max $::core_half_period_ps $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max $::core_half_period_ps $scan_out
set_output_delay {*}$core -min 0   $scan_out
