# =============================================================================
# floorplan.tcl  Lookup bank outline, SRAMs, pins and keep-outs
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Side fixed at RTL freeze: B = sqrt((4,024.0 + 4,305.8) / 0.52) = 126.57 um,
# taken up to 469 rows of 0.27 um.
# The core starts one row up and ends one row down, so that the lowest and
# highest rails lie inside the die. At 469 rows the top rail lay on the
# edge, and the M5 straps that reach down to it stood 23 nm out of the die,
# where the top's wires to the pins of the mirrored banks shorted with them.
set side 126.63
flow_rows [list 0 0 $side $side] [list 0 0.27 $side [expr {$side - 0.27}]] asap7sc7p5t

# Rows stop this far from every SRAM, which leaves room for the M4 pin
# escapes and keeps short row pieces out.
set ::macro_halo 1.08

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Node and pointer SRAMs stand on the west edge with their pins facing east.
# The three list SRAMs stand on the south edge, level 1 and 2 back to back,
# so that levels 1 and 2 share channel C1 and C2 with the node SRAM and
# level 3. SRAM pins are on the west edge in R0, so R0 faces west and MY east.
set node    [flow_macros fakeram7_64x256]
set pointer [flow_macros fakeram7_128x64]
set lists   [flow_macros fakeram_256x64]
if {[llength $node] != 1 || [llength $pointer] != 1 || [llength $lists] != 3} {
    error "floorplan: expected 1 node, 1 pointer and 3 list SRAMs"
}
lassign $lists list1 list2 list3

proc width_of {inst}  { flow_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { flow_microns [[$inst getMaster] getHeight] }

set channel_c2 20.0

# SRAM pins and obstructions reach their edges on M4, which needs 72 nm
# beside metal wider than 25 nm, so SRAMs that stand back to back keep one
# row pitch between them.
set macro_gap 0.54

flow_place_macro $node    0 0                                     MY
flow_place_macro $pointer 0 [expr {[height_of $node] + $macro_gap}] MY

# The list SRAMs are placed from the east edge inwards, each from where the
# snapped one beside it ended up.
lassign [flow_place_macro $list3 [expr {$side - [width_of $list3]}] 0 R0] list3_x
lassign [flow_place_macro $list2 [expr {$list3_x - $channel_c2 - [width_of $list2]}] 0 MY] list2_x
lassign [flow_place_macro $list1 [expr {$list2_x - $macro_gap - [width_of $list1]}] 0 R0] list1_x

set channel_c1 [expr {$list1_x - [width_of $node]}]
puts [format "channels: C1 %.2f um, C2 %.2f um" $channel_c1 [expr {$list3_x - $list2_x - [width_of $list2]}]]
