# =============================================================================
# range_indexer_shift.sdc  Indexer top, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift holds every scan mux on SI and opens every clock gate. Test mode
# drives the resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
source constraints/ocv.sdc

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
set mgmt [at_mean_arrival mgmt_clk]

# Every port but the resets takes half the shift period outside. The
# register port and scan chain 34 belong to the management clock, the rest
# to the core clock.
set resets   [get_ports {core_rst_n mgmt_rst_n}]
set mgmt_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[34]}]
set mgmt_out [get_ports {reg_ack reg_rdata[*] scan_out[34]}]
set core_in  {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $mgmt_in $port] < 0 && [lsearch -exact $resets $port] < 0} { lappend core_in $port }
}
set core_out {}
foreach port [all_outputs] {
    if {[lsearch -exact $mgmt_out $port] < 0} { lappend core_out $port }
}

set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out
set_input_delay  {*}$mgmt -max 5000 $mgmt_in
set_input_delay  {*}$mgmt -min 0    $mgmt_in
set_output_delay {*}$mgmt -max 5000 $mgmt_out
set_output_delay {*}$mgmt -min 0    $mgmt_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# In shift the resets pass the scan-mode bypass of their synchronizers to
# the synchronous resets of every flop. The pins are asynchronous, so the
# zero input delays only give those paths a clocked start. The paths are
# bounded to one shift period instead of being timed to an edge, and have no
# hold relation.
set_input_delay  0 -clock core_clk [get_ports core_rst_n]
set_input_delay  0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
source constraints/range_indexer_crossings.sdc
