# =============================================================================
# route.tcl  Lookup bank detailed routing settings
# =============================================================================

# Signal wires run on M2 to M5, and M1 is reached only inside cell pins.
set ::route_bottom_layer M2
set ::route_top_layer    M5

# Repair on the extracted wires keeps 6 ps of hold, 1 ps above the release
# target, since sign-off read hold within 1 ps of the flow's extraction at
# both levels of release 1.0.
set ::route_setup_margin 5
set ::route_hold_margin  6
