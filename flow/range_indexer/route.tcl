# =============================================================================
# route.tcl  Indexer top detailed routing settings
# =============================================================================

# Signal wires run on M2 to M7, and M1 is reached only inside cell pins.
set ::route_bottom_layer M2
set ::route_top_layer    M7

# Repair on the extracted wires keeps 6 ps of hold, 1 ps above the release
# target, since sign-off read hold within 1 ps of the flow's extraction at
# both levels of release 1.0.
set ::route_setup_margin 5
set ::route_hold_margin  6

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Hold at FF keeps 5 ps after a hold buffer is taken out.
set ::eco_hold_margin  5
set ::port_buffer_cell BUFx4_ASAP7_75t_R

# Shift-mode constraints for the ECO stage's hold repair of the scan paths
set ::eco_shift_sdc constraints/range_indexer_shift.sdc

# The scan inputs' buffers stand at their pins and drive the long wires to
# the top's chain gates, so these ends keep 10 ps in shift. Sign-off read
# scan_in[33] 2.3 ps below the extraction here (4.2 against 6.5 ps at FF),
# and shift setup has the whole 5 ns budget to spare.
set ::eco_shift_margin 10
