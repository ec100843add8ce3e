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
# Setup keeps a little in hand for detailed routing. With estimates from the
# extraction rules, hold on global routes reads within 2 ps of the routed
# wires, and sign-off read the bank's hold 1 ps under the flow's in release
# 1.0. The 8 ps margin keeps 5 ps at sign-off with room for routing, where
# the 15 ps of release 1.0 padded 1,501 scan inputs that met by 10 to 14 ps.
set ::grt_setup_margin 10
set ::grt_hold_margin  8

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has no diode cell.
set ::antenna_diode  ""
set ::antenna_margin 10
