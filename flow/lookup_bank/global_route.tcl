# =============================================================================
# global_route.tcl  Lookup bank global routing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M5 0.25

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
set ::port_buffer_cell BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------
# Setup keeps a little in hand for detailed routing. Hold inside the bank
# reads a few ps worse in flat timing with the top, and at a 10 ps margin
# one scan input of the 126.63 um bank came out of routing at -0.3 ps at
# FF, so the bank keeps 15 ps.
set ::grt_setup_margin 10
set ::grt_hold_margin  15

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has no diode cell.
set ::antenna_diode  ""
set ::antenna_margin 10
