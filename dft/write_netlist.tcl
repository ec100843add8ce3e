# =============================================================================
# write_netlist.tcl  Logical netlist of a stage's DEF
# =============================================================================

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Fill, decap and tap cells carry no signal and have no simulation model.
write_verilog -remove_cells $::env(FLOW_PHYSICAL_CELLS) $::env(FLOW_OUTPUT)
