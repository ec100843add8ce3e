# =============================================================================
# floorplan.tcl  Indexer top outline and bank placement
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set banks [flow_macros lookup_bank]
if {[llength $banks] != 8} { error "floorplan: expected 8 banks, found [llength $banks]" }
set side [flow_microns [[[lindex $banks 0] getMaster] getWidth]]

# Channel c and bands e are the plan's, and the spine s follows from the
# 2:1 outline, which fixes the height at 2B + 1.5c + e whatever the margins
# m are. At m = 4 um the 19 um spine east of the middle channel had to carry
# 2,399 nets across 2,371 tracks, and global routing failed there, while the
# margins hold only the pins' first cells. The margins give 2 um each to
# the spine, which grows to 23 um.
set channel 10.0
set band    12.0
set margin  2.0
set spine   [expr {1.5 * $channel + $band - 2 * $margin}]
set width   [expr {4 * $side + 3 * $channel + 2 * $band}]
set height  [expr {2 * $side + $spine + 2 * $margin}]

# The core starts one row up, so that the lowest rail lies inside the die.
flow_rows [list 0 0 $width $height] [list 0 0.27 $width $height] asap7sc7p5t

# Bank pins are on M5, so every bank starts on an M5 track. The channels
# shrink to the largest multiple of the track pitch within 10 um, and the
# east band takes what is left.
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] -> -> pitch
set pitch [flow_microns $pitch]
set first [expr {ceil($band / $pitch - 1e-6) * $pitch}]
set step  [expr {floor(($side + $channel) / $pitch + 1e-6) * $pitch}]
puts [format "die %.3f x %.3f um, bank side %.3f, channel %.3f, spine %.3f" \
    $width $height $side [expr {$step - $side}] $spine]

# Rows stop this far from every bank, which keeps the M5 pin escapes clear.
set ::macro_halo 1.08

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Banks 0 to 3 form the south row from west to east and banks 4 to 7 the
# north row. The north row is mirrored about x, so that the pins of every
# bank, north in its own frame, face the spine.
set placed {}
foreach inst $banks {
    if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no bank index in [$inst getName]"
    }
    set column [expr {$index % 4}]
    set row    [expr {$index / 4}]
    set x      [expr {$first + $column * $step}]
    set y      [expr {$row == 0 ? $margin : $margin + $side + $spine}]
    set orient [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] left bottom
    lappend placed $index [flow_microns $left] [flow_microns $bottom]
    puts [format "bank %d %-20s %-3s at %8.3f %8.3f" $index [$inst getName] $orient \
        [flow_microns $left] [flow_microns $bottom]]
}

# -----------------------------------------------------------------------------
# Gaps
# -----------------------------------------------------------------------------
# A channel wider than the plan's stops the flow.
foreach {index left bottom} $placed { set origin($index) [list $left $bottom] }
proc gap_line {out name value} { puts $out [format "%-20s %8.3f" $name $value] }

set gaps [open $::flow_reports/floorplan_gaps.txt w]
puts $gaps [format "%-20s %8s" gap um]
foreach row {south north} first {0 4} {
    gap_line $gaps "$row west band" [lindex $origin($first) 0]
    for {set index $first} {$index < $first + 3} {incr index} {
        set gap [expr {[lindex $origin([expr {$index + 1}]) 0] - [lindex $origin($index) 0] - $side}]
        gap_line $gaps "$row channel $index-[expr {$index + 1}]" $gap
        if {$gap > $channel + 1e-6} { error "floorplan: channel $index-[expr {$index + 1}] is $gap um" }
    }
    gap_line $gaps "$row east band" [expr {$width - [lindex $origin([expr {$first + 3}]) 0] - $side}]
}
gap_line $gaps "south margin" [lindex $origin(0) 1]
gap_line $gaps "spine"        [expr {[lindex $origin(4) 1] - [lindex $origin(0) 1] - $side}]
gap_line $gaps "north margin" [expr {$height - [lindex $origin(4) 1] - $side}]
close $gaps
