# =============================================================================
# pdn.tcl  Power grid, pins and supply checks
# =============================================================================

source flow/common/setup.tcl

source flow/$::flow_block/pdn.tcl
pdngen
global_connect
if {[info procs ::flow_grid_reports] ne ""} { flow_grid_reports }

source flow/$::flow_block/pins.tcl

flow_check_macros
flow_check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::flow_reports/grid_$net.rpt
}

flow_hook before_save
flow_save
