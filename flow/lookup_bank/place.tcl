# =============================================================================
# place.tcl  Lookup bank placement guides
# =============================================================================

# -----------------------------------------------------------------------------
# ECO room
# -----------------------------------------------------------------------------
# Cells are kept sparse within 10 um of each SRAM's enable and address pins,
# so that the forced-update counter and its selects can be placed there, as a
# density limit reserves room for later sizing and buffering (ISPD 2014-2015
# placement contest benchmarks, "Design constraint features"). The limit
# guides global placement only and is lifted before legalization, which
# would otherwise count the fixed taps under it as misplaced.
set eco_reach   10.0
set eco_density 30
set side [flow_microns [[[ord::get_db_block] getDieArea] dx]]
foreach master {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    foreach inst [flow_macros $master] {
        lassign [flow_macro_pin_box $inst {addr_in* ce_in we_in}] x1 y1 x2 y2
        set box [list [expr {max(0, $x1 - $eco_reach)}] [expr {max(0, $y1 - $eco_reach)}] \
                      [expr {min($side, $x2 + $eco_reach)}] [expr {min($side, $y2 + $eco_reach)}]]
        create_blockage -region $box -max_density $eco_density
        puts [format "eco room %-40s %s" [$inst getName] [lmap v $box { format %.2f $v }]]
    }
}

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------
# Soft blockages, as {x1 y1 x2 y2} in um, keep global placement out of a
# channel mouth where the trial route of the legalize stage crowds. Repair
# buffers may still go there.
set channel_mouths {}
foreach box $channel_mouths { create_blockage -region $box -soft }
