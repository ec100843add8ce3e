# =============================================================================
# range_indexer_func.sdc  Indexer top, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The core period is the speed grade's, and the core budgets below follow
# from it. The management clock is the same at every grade.
source constraints/core_period.sdc
create_clock -name core_clk -period $::core_period_ps [get_ports core_clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Test is off in functional operation: the scan muxes select D, the clock
# gates follow their enables and the resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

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

# Event link, west
set_input_delay  {*}$core -max $::core_event_budget_ps [get_ports {ev_valid ev_tag[*] ev_attr_valid[*] ev_attr[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ev_valid ev_tag[*] ev_attr_valid[*] ev_attr[*]}]
set_output_delay {*}$core -max $::core_event_budget_ps [get_ports ev_ready]
set_output_delay {*}$core -min 0   [get_ports ev_ready]

# Hit link, east
set_output_delay {*}$core -max $::core_link_budget_ps [get_ports {hit_valid hit_last hit_tag[*] hit_count[*] hit_id[*]}]
set_output_delay {*}$core -min 0   [get_ports {hit_valid hit_last hit_tag[*] hit_count[*] hit_id[*]}]
set_input_delay  {*}$core -max $::core_link_budget_ps [get_ports hit_credit]
set_input_delay  {*}$core -min 0   [get_ports hit_credit]

# Register port, south
set_input_delay  {*}$mgmt -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$mgmt -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$mgmt -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$mgmt -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Test inputs, which case analysis holds in this mode
set_input_delay  {*}$core -max $::core_half_period_ps [get_ports {scan_enable scan_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_enable scan_mode}]

# Scan chains: 0 to 31 run through the banks and 32 and 33 through the top's
# core flops, all on the core clock. Chain 34 holds the management flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    set core_scan_in  [concat $core_scan_in  [get_ports "scan_in\[$chain\]"]]
    set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
}
set_input_delay  {*}$core -max $::core_half_period_ps  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max $::core_half_period_ps  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$mgmt -max 2500 [get_ports {scan_in[34]}]
set_input_delay  {*}$mgmt -min 0    [get_ports {scan_in[34]}]
set_output_delay {*}$mgmt -max 2500 [get_ports {scan_out[34]}]
set_output_delay {*}$mgmt -min 0    [get_ports {scan_out[34]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset pin reaches the first flop of its synchronizer, and the
# synchronous resets behind the scan-mode bypass, which timing still traces
# with scan_mode held low. The pin is asynchronous, so the zero input delay
# at the ideal edge only gives these paths a clocked start, and they are
# bounded to one period of the pin's own clock instead of being timed to an
# edge.
set_input_delay  0 -clock core_clk [get_ports core_rst_n]
set_input_delay  0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports mgmt_rst_n]

# The reset pins have no clock of their own, so no hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
source constraints/range_indexer_crossings.sdc
