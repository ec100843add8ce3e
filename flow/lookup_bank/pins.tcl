# =============================================================================
# pins.tcl  Lookup bank pin placement
# =============================================================================

# Supply pins on M5 alone
# The followpin rails end on the die's west edge where the rows start at
# x = 0, and the grid builder makes pin shapes of those ends too. The top
# joins the bank on M5 only, so the shapes on other layers are removed.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} { odb::dbBox_destroy $box }
            }
        }
    }
}

# Signal pins
# Every pin is on the north edge, which faces the spine. The grid is built
# first, so that no pin lands on a strap and loses its access (ISPD
# 2014-2015 placement contest benchmarks, "Benchmark design features").
# Scan chain c enters and leaves in the c-th quarter of that edge, where its
# flops are stitched.
set side [flow_microns [[[ord::get_db_block] getDieArea] dx]]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_[io]*} [$bterm getName]]} { lappend ports [$bterm getName] }
}
set_io_pin_constraint -region top:* -pin_names $ports
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set from [expr {$side * $chain / $::scan_chains}]
    set to   [expr {$side * ($chain + 1) / $::scan_chains}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $from $to] \
        -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
# Pins reach 0.27 um into the bank. At the default 84 nm the top's vias on
# the mirrored banks' pins overhung them by 9 nm into the bank's blockage,
# and the router left shorts there.
set_pin_length -ver_length 0.27
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
