# =============================================================================
# finish.tcl  Indexer top fill settings
# =============================================================================

# Fill after detailed routing takes plain fillers alone, because decap cells
# laid over finished wires can break the spacing to them. Each threshold
# flavour has its own fillers, since a gap must match the implant of the
# cells beside it.
set ::fill_cells {}
foreach flavour {R L SL} {
    lappend ::fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SLVT cells go back to RVT or LVT where their outputs keep 30 ps of setup.
# Sign-off read the top's long paths up to 23 ps slower than the flow's
# extraction: the credit from bank 7 to the west band met by 16.5 ps here
# and missed by 6.9 ps there after a swap to a 15 ps margin.
set ::vt_setup_margin 30
