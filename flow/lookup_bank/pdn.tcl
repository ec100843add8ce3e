# =============================================================================
# pdn.tcl  Lookup bank power grid, M1 to M5
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# The M5 straps are the bank's supply pins. The top lands a via stack on each
# one where its M8 straps cross, so the straps run the full height of the
# bank, over the SRAMs too.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The SRAM supplies are horizontal M4 stripes, joined to every M5 strap that
# crosses them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
