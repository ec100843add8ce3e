# =============================================================================
# finish.tcl  Lookup bank fill settings
# =============================================================================

# Fill after detailed routing takes plain fillers alone, because decap cells
# laid over finished wires can break the spacing to them. Each threshold
# flavour has its own fillers, since a gap must match the implant of the
# cells beside it.
set ::fill_cells {}
foreach flavour {R L SL} {
    lappend ::fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SLVT cells go back to RVT or LVT where their outputs keep 20 ps of setup.
set ::vt_setup_margin 20
