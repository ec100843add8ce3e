# =============================================================================
# pdn.tcl  Indexer top power grid, M1 to M9
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails and M5 straps serve the top's own rows in the bands, channels, spine
# and margins. The M5 straps start 3 um in, so that the last one stands over
# 4 um from the east edge. At an offset of 1.5 um it stood at the edge, and
# its stacks to M8 took the tracks of the hit pins, where the router left
# shorts. The M8 straps run east to west across every bank at a pitch of
# 10 um per net, which sets where the stacks to the banks' M5 straps stand
# in the top's M6 and M7 tracks. The M9 straps run north to south at 6 um
# per net and are the top's supply pins. Both are 2 um wide, the widest
# that the layers allow. At 1.6 um on both and 10 um on M9 the top dropped
# 1.63% on VDD against its 1.5% share.
set ::stack_rows 6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cut pitch breaks the V6 spacing rule in the stacks from M5 to
# M8, and the cut rule of the layout between M8 and M9, so both are set.
# M6 may be at most 640 nm tall, and a stack that fills the M8 strap's
# height left its M6 pad too tall, so the stacks keep to six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# A via stack joins every M8 strap to every bank M5 strap of its net that it
# crosses. The bank's own drop is computed from these landings.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells lookup_bank -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows $::stack_rows

# -----------------------------------------------------------------------------
# Landings on the banks
# -----------------------------------------------------------------------------
# Every crossing of an M8 strap with a bank M5 strap of the same net must
# carry a via stack, since the bank's share of the drop assumes a landing
# there. The banks are placed R0 or MX, so their vertical straps keep their x.
proc supply_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Heights of the stacks that reach M8, by the x of their centre
proc stacks_by_x {net} {
    set stacks {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M8"} continue
            dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return $stacks
}

proc bank_straps {inst net} {
    set left   [lindex [$inst getLocation] 0]
    set height [[$inst getMaster] getHeight]
    set straps {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M5" || [$box yMax] - [$box yMin] < $height / 2} continue
            lappend straps [expr {$left + ([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $straps
}

proc check_landings {} {
    set report [open $::flow_reports/bank_landings.txt w]
    puts $report [format "%-20s %-4s %9s %9s %9s %9s" bank net m5_straps m8_straps crossings stacks]
    set missing 0
    foreach net {VDD VSS} {
        set rails  [supply_boxes $net M8]
        set stacks [stacks_by_x $net]
        foreach inst [flow_macros lookup_bank] {
            set box [$inst getBBox]
            set crossing {}
            foreach rail $rails {
                lassign $rail x1 y1 x2 y2
                if {$y1 >= [$box yMin] && $y2 <= [$box yMax] && $x1 <= [$box xMin] && $x2 >= [$box xMax]} {
                    lappend crossing $rail
                }
            }
            set straps [bank_straps $inst $net]
            set landed 0
            foreach x $straps {
                set heights [expr {[dict exists $stacks $x] ? [dict get $stacks $x] : {}}]
                foreach rail $crossing {
                    lassign $rail -> y1 -> y2
                    foreach y $heights {
                        if {$y >= $y1 && $y <= $y2} { incr landed; break }
                    }
                }
            }
            set crossings [expr {[llength $straps] * [llength $crossing]}]
            incr missing [expr {$crossings - $landed}]
            puts $report [format "%-20s %-4s %9d %9d %9d %9d" [$inst getName] $net \
                [llength $straps] [llength $crossing] $crossings $landed]
        }
    }
    close $report
    if {$missing} { error "pdn: $missing crossings of M8 and bank M5 straps have no via stack" }
}

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------
# The top's drop is taken from bumps 45 um apart on each rail, the VSS bumps
# set half a pitch from the VDD bumps in x and y. The two arrays mirror each
# other about the die's centre, so that neither rail has the wider margin at
# the edges. With the VSS array starting a whole pitch in, VSS dropped 0.15
# points more than VDD. A bump's pad, 16 um
# across, lands on every M9 strap of its net beneath it, so each bump feeds
# those straps at the middle and both ends of its pad. With one point on the
# nearest strap alone, the thin M9 crowded each bump's current into one
# strap, and the drop read 2.1% on VDD and 3.3% on VSS.
proc write_feed_points {} {
    set pitch  45.0
    set pad    16.0
    set die    [[ord::get_db_block] getDieArea]
    set width  [flow_microns [$die dx]]
    set height [flow_microns [$die dy]]
    set out [open $::flow_reports/feed_points.toml w]
    puts $out "# Bump feed points on M9, $pitch um apart on each rail, pads $pad um across"
    foreach net {VDD VSS} shift [list [expr {-$pitch / 4}] [expr {$pitch / 4}]] {
        set straps [lmap box [supply_boxes $net M9] { flow_microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}] }]
        set points {}
        set bumps 0
        set first_x [expr {fmod($width / 2 + $shift, $pitch)}]
        set first_y [expr {fmod($height / 2 + $shift, $pitch)}]
        for {set y $first_y} {$y < $height} {set y [expr {$y + $pitch}]} {
            for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
                set under {}
                foreach strap $straps {
                    if {abs($strap - $x) <= $pad / 2} { lappend under $strap }
                }
                if {![llength $under]} { error "pdn: no $net strap under the bump at $x $y" }
                foreach strap $under {
                    foreach offset [list [expr {-$pad / 2}] 0 [expr {$pad / 2}]] {
                        set point_y [expr {min(max($y + $offset, 1.0), $height - 1.0)}]
                        lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
                    }
                }
                incr bumps
            }
        }
        puts $out "sources.$net = \["
        puts $out "    [join $points ",\n    "],"
        puts $out "\]"
        puts [format "feed points: %d bumps on %s, %.0f um apart, %d points" $bumps $net $pitch [llength $points]]
    }
    close $out
}

# -----------------------------------------------------------------------------
# Landings as the bank's feed points
# -----------------------------------------------------------------------------
# The bank's own drop analysis is fed only where the top's stacks land on
# its M5 straps. The points are taken from the bank that the testbench
# names, in that bank's own frame.
proc write_bank_sources {} {
    set inst [[ord::get_db_block] findInst {bank[0].u_bank}]
    if {$inst eq "NULL"} { error "pdn: no instance bank\[0\].u_bank" }
    set box    [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set mirror [expr {[$inst getOrient] eq "MX"}]
    set out [open $::flow_reports/bank_sources.toml w]
    puts $out "# Via stack landings of the top on [$inst getName], M5, in the bank's frame"
    foreach net {VDD VSS} {
        set stacks [stacks_by_x $net]
        set points {}
        foreach x [lsort -integer [dict keys $stacks]] {
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            foreach y [lsort -integer -unique [dict get $stacks $x]] {
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                set local_y [expr {$y - [$box yMin]}]
                if {$mirror} { set local_y [expr {$height - $local_y}] }
                lappend points [format {["M5", %.3f, %.3f]} \
                    [flow_microns [expr {$x - [$box xMin]}]] [flow_microns $local_y]]
            }
        }
        if {![llength $points]} { error "pdn: no landings of $net on [$inst getName]" }
        puts $out "sources.$net = \["
        puts $out "    [join $points ",\n    "],"
        puts $out "\]"
        puts [format "bank feed points: %d on %s" [llength $points] $net]
    }
    close $out
}

proc flow_grid_reports {} {
    check_landings
    write_feed_points
    write_bank_sources
}
