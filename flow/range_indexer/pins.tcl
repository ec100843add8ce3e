# =============================================================================
# pins.tcl  Indexer top pin placement
# =============================================================================

# The event link enters on the west edge and the hit link leaves on the east
# edge, beside the bands that hold their registers. The register port, the
# scan ports, both clocks and the management reset are on the south edge
# around the middle channel, from where the clock trunk and the register bus
# reach the middle of the spine in one straight run. The grid is built first,
# so that no pin lands on a strap.
set block  [ord::get_db_block]
set width  [flow_microns [[$block getDieArea] dx]]
set middle [expr {$width / 2}]
set reach  30.0

# The core reset pin, ev_ready and hit_valid keep the places that the
# integration datasheet gives them (section 2): the reset three quarters of
# the way east on the south edge, and ev_ready and hit_valid at the south
# ends of their edges.
set reset_at [expr {0.75 * $width}]
set gated_end 20.0

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in {core_rst_n ev_ready hit_valid}} continue
    if {[string match ev_* $name]} {
        lappend west $name
    } elseif {[string match hit_* $name]} {
        lappend east $name
    } else {
        lappend south $name
    }
}

set_io_pin_constraint -region left:*  -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - $reach}] [expr {$middle + $reach}]] \
    -pin_names $south
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$reset_at - 5}] [expr {$reset_at + 5}]] \
    -pin_names core_rst_n
set_io_pin_constraint -region [format "left:0-%.2f" $gated_end]  -pin_names ev_ready
set_io_pin_constraint -region [format "right:0-%.2f" $gated_end] -pin_names hit_valid
# Pins stand four tracks apart. At the default spacing the 151 hit pins
# filled 23 um of the east edge, one every second M6 track, and the router
# left shorts on M7 where their wires turned north and south at the edge.
place_pins -hor_layers M6 -ver_layers M7 -corner_avoidance 5 -min_distance 4 -min_distance_in_tracks

puts [format "pins: %d west, %d east, %d south" [llength $west] [llength $east] [llength $south]]
