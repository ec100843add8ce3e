# =============================================================================
# global_route.tcl  Indexer top global routing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------
# The lower layers keep the bank's reserve for pin access in the spine.
# Above the banks M6 and M7 carry the top's long wires alone, with no pins
# to reach, so they keep only a small one.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set ::port_buffer_cell BUFx4_ASAP7_75t_R
set ::port_buffer_inputs 1

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------
set ::grt_setup_margin 10
set ::grt_hold_margin  8

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has no diode cell.
set ::antenna_diode  ""
set ::antenna_margin 10
