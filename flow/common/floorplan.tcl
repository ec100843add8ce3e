# =============================================================================
# floorplan.tcl  Die, rows, tracks, macros, pins and taps
# =============================================================================

source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Rows and tracks
# -----------------------------------------------------------------------------
# The block script calls these procs for its outline and macros.
proc flow_rows {die core site} {
    initialize_floorplan -die_area $die -core_area $core -site $site
    source $::flow_platform/openRoad/make_tracks.tcl
    flow_layers
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Places one macro with its lower-left corner at x y (um), snapped down to the
# placement grid, fixes it and returns the corner it got.
proc flow_place_macro {inst x y orient} {
    set grid_x 0.054
    set grid_y 0.048
    set x [expr {floor($x / $grid_x + 1e-6) * $grid_x}]
    set y [expr {floor($y / $grid_y + 1e-6) * $grid_y}]
    $inst setOrient $orient
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Block steps
# -----------------------------------------------------------------------------
source flow/$::flow_block/floorplan.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap [flow_setting FLOW_TAP_CELL]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo

flow_hook before_save
report_design_area > $::flow_reports/floorplan_area.txt
flow_save
