# =============================================================================
# bank.tcl  Functional ECO on the routed lookup bank
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/global_route.tcl
source flow/$::flow_block/route.tcl
source flow/$::flow_block/finish.tcl

flow_propagated_constraints

set block  [ord::get_db_block]
set db     [ord::get_db]
set output [flow_setting FLOW_OUTPUT]

# Instance names of the netlist keep their brackets escaped in the database.
proc odb_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [odb_name $name]] }
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# The cones of the changed registers and SRAM inputs, taken from the patched
# RTL's netlist and cut at every net that the base layout already carries.
source [flow_setting FLOW_ECO_PATCH]

# SDFH is the scan twin of DFFHQN in every drive and flavour.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        error "eco: $master has no scan twin"
    }
    return SDFH$drive$flavour
}

set new_flops [lmap entry $eco_flops { lindex $entry 0 }]

# -----------------------------------------------------------------------------
# Base cells locked
# -----------------------------------------------------------------------------
# Only the new cells may move. The base cells are set PLACED again before
# the database is written. The fillers make room for the new cells and come
# back after routing.
set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------
foreach name $eco_nets { odb::dbNet_create $block $name }

set added {}
foreach entry $eco_cells {
    lassign $entry name master
    if {$name in $new_flops} { set master [scan_twin $master] }
    set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend added $inst
}

foreach entry $eco_pins {
    lassign $entry name pin net
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    $iterm connect [find_net $net]
}
global_connect

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------
# Each endpoint, or the buffers that serve it alone, moves to the new cone.
set touched {}
set freed {}
foreach entry $eco_moves {
    lassign $entry name pin net
    set target [find_net $net]
    if {$name eq ""} {
        set term [$block findBTerm $pin]
    } else {
        set term [[find_inst $name] findITerm $pin]
    }
    if {$term eq "NULL"} { error "eco: no pin $name/$pin" }
    set old [$term getNet]
    $term disconnect
    $term connect $target
    lappend freed $old
    lappend touched [$old getName] [$target getName]
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# A combinational cell none of whose outputs is loaded is removed, back from
# every freed net, and so is a net that then connects nothing. Clock gates,
# flops and macros stay.
proc net_loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loaded [$iterm getNet]]} { return 0 }
    }
    return 1
}

set removed {}
set work [lmap net $freed { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [net_loaded $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![removable $inst]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend work [[$input getNet] getName] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "eco: [llength $added] cells added, [llength $removed] cells removed"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects to, new
# cells included once they have a place, and is then legalized into the
# nearest free sites.
# Nets of more than 40 pins, such as the holds and the scan enable, are
# left out of the mean, since their pins lie all over the bank.
set points {}
set wide 40
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > $wide} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {$owner in $added} {
                    if {![dict exists $points $owner]} continue
                    lassign [dict get $points $owner] px py
                } else {
                    lassign [centre [$other getBBox]] px py
                }
                incr x $px
                incr y $py
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [centre [$bterm getBBox]] px py
                incr x $px
                incr y $py
                incr count
            }
        }
        if {$count} { dict set points $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
}

# The room kept near the SRAMs' enable and address pins, as the floorplan
# keeps it: the pins' box grown by 10 um and cut at the die. A new cell
# that starts within another 10 um of it moves to its nearest point. One
# that starts farther away stays by the base cells that it connects to,
# because the hold registers of the ECO lie north of the room, and with
# every cone pulled into it the path from the FIFO watermark into the
# front hold missed setup by 41 ps.
set reach [flow_dbu 10.0]
set die [$block getDieArea]
set rooms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [lmap value [flow_macro_pin_box $inst {addr_in* ce_in we_in}] { flow_dbu $value }] x1 y1 x2 y2
    lappend rooms [list [expr {max([$die xMin], $x1 - $reach)}] [expr {max([$die yMin], $y1 - $reach)}] \
                        [expr {min([$die xMax], $x2 + $reach)}] [expr {min([$die yMax], $y2 + $reach)}]]
}

proc into_room {point rooms reach} {
    lassign $point x y
    set best $point
    set best_distance $reach
    foreach room $rooms {
        lassign $room x1 y1 x2 y2
        set inside [list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
        set gap [distance $point $inside]
        if {$gap <= $best_distance} { set best $inside; set best_distance $gap }
    }
    return $best
}

proc in_room {point rooms} {
    lassign $point x y
    foreach room $rooms {
        lassign $room x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

foreach inst $added {
    if {![dict exists $points $inst]} { error "eco: [$inst getName] connects to nothing placed" }
    dict set points $inst [into_room [dict get $points $inst] $rooms $reach]
    lassign [dict get $points $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

set moved_far 0
set roomed 0
foreach inst $added {
    set now [centre [$inst getBBox]]
    if {[distance $now [dict get $points $inst]] > [flow_dbu 10]} { incr moved_far }
    incr roomed [in_room $now $rooms]
}
puts "eco: $roomed of [llength $added] new cells in the room by the SRAM pins,\
    $moved_far legalized more than 10 um from their start"

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# A new flop joins the leaf net of its own clock, ungated or behind its clock
# gate, whose driver lies nearest. The tree itself is not changed.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} { return $clock_roots($name) }
    set root "net:$name"
    foreach bterm [$net getBTerms] { set root "port:[$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root "gate:[string map {\\ {}} [$inst getName]]"
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        }
    }
    set clock_roots($name) $root
    return $root
}

set leaves {}
foreach inst [$block getInsts] {
    if {$inst in $added || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} continue
    dict set leaves [$net getName] [list [clock_root $net] [centre [$driver getBBox]]]
}

set clocked {}
foreach entry $eco_flops {
    lassign $entry name master root
    set inst [find_inst $name]
    set here [centre [$inst getBBox]]
    set best ""
    set best_distance Inf
    dict for {net info} $leaves {
        lassign $info leaf_root point
        if {$leaf_root ne $root} continue
        set gap [distance $here $point]
        if {$gap < $best_distance} { set best $net; set best_distance $gap }
    }
    if {$best eq ""} { error "eco: no leaf net of $root for $name" }
    [$inst findITerm CLK] connect [find_net $best]
    lappend touched $best
    lappend clocked [list $name $best [format %.1f [flow_microns $best_distance]]]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The new flops are linked, nearest first, into the chain after the base
# scan flop nearest to the first of them, and share its scan enable net.
# That flop must feed the next one's SI straight, so that the chain is cut
# at a plain net.
proc next_in_chain {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

set chained {}
if {[llength $eco_flops]} {
    set flops [lmap entry $eco_flops { find_inst [lindex $entry 0] }]
    set start [centre [[lindex $flops 0] getBBox]]
    set anchor ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {$inst in $added || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set gap [distance $start [centre [$inst getBBox]]]
        if {$gap >= $best_distance || [next_in_chain $inst] eq ""} continue
        set anchor $inst
        set best_distance $gap
    }
    if {$anchor eq ""} { error "eco: no scan flop to join" }

    set order {}
    set here [centre [$anchor getBBox]]
    while {[llength $flops]} {
        set index 0
        set best 0
        set best_distance Inf
        foreach inst $flops {
            set gap [distance $here [centre [$inst getBBox]]]
            if {$gap < $best_distance} { set best $index; set best_distance $gap }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set flops [lreplace $flops $best $best]
        set here [centre [$inst getBBox]]
    }

    set enable [[$anchor findITerm SE] getNet]
    set next [next_in_chain $anchor]
    set net [[$anchor findITerm QN] getNet]
    $next disconnect
    lappend touched [$net getName] [$enable getName]
    foreach inst $order {
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend touched [$net getName]
    }
    $next connect $net
    set chained [list [$anchor getName] [lmap inst $order { $inst getName }] [[$next getInst] getName]]
}

# -----------------------------------------------------------------------------
# Timing of the new cones
# -----------------------------------------------------------------------------
# Repair sizes the new cells and buffers the nets that they drive, and
# nothing else: every base cell and net is dont_touch meanwhile, and no cell
# moves. The margins cover the step from placement estimates to routed
# wires.
set setup_margin 10
set hold_margin  2
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend new_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added { $inst getName }]]
unset_dont_touch [get_nets $new_nets]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    > [flow_setting FLOW_REPORTS]/eco_placed_paths.txt
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_gate_cloning -skip_remap \
    -skip_placing_again
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves \
    -skip_placing_again
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# The base layout's threshold swap leaves its paths at 20 ps, and the new
# gates in front of the hold registers took up to 97 ps (run 65 missed by
# 8.6 ps at sign-off). The logic cells of every path that now misses the
# margin go to SLVT, worst path first, which keeps their footprints, places
# and wires.
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max $setup_margin -group_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property [get_property $cell liberty_cell] is_sequential] || ![regexp {_ASAP7_75t_[RL]$} $master]} continue
        set fast [lindex [get_lib_cells -quiet */[regsub {_[RL]$} $master _SL]] 0]
        if {$fast eq ""} continue
        replace_cell $cell $fast
        lappend swapped [get_full_name $cell]
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "eco: [llength $swapped] base cells to SLVT on paths short of the margin: $swapped"

set added [lmap inst [$block getInsts] {
    expr {[dict exists $names_before [$inst getName]] && $inst ni $added ? [continue] : $inst}
}]
detailed_placement
check_placement -verbose
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Every net that gained or lost a pin is routed again, and the rest keep
# their wires.
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::flow_reports/eco_congestion.rpt

detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::flow_reports/eco_route_drc.rpt -verbose 1

for {set round 1} {$round <= 3} {incr round} {
    if {[flow_repair_antennas $::flow_reports/eco_antenna.rpt] == 0} break
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::flow_reports/eco_route_drc.rpt -verbose 1
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# The base fillers that no new cell covers go back where they were, and
# only the gaps left beside the new cells get new ones.
set rows {}
foreach inst $added {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fillers {
    lassign $entry name master x y orient
    set master [$db findMaster $master]
    if {[dict exists $rows $y]} {
        set x2 [expr {$x + [$master getWidth]}]
        set covered 0
        foreach span [dict get $rows $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x2} { set covered 1; break }
        }
        if {$covered} continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored of [llength $fillers] base fillers kept"
filler_placement $::fill_cells
global_connect
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
flow_check_supplies
flow_check_empty_sites
set markers [flow_check_drc $::flow_reports/eco_check_drc.rpt]
set antennas [check_antennas -report_file $::flow_reports/eco_final_antenna.rpt]
set utilization [flow_report_area $::flow_reports/eco_area.txt]
flow_report_wires $::flow_reports/eco_wires.txt

set report [open $::flow_reports/eco_stage.txt w]
puts $report [format "%-24s %6d" "cells added" [llength $added]]
puts $report [format "%-24s %6d" "cells removed" [llength $removed]]
puts $report [format "%-24s %6d" "nets rerouted" [llength $rerouted]]
puts $report ""
foreach inst $added { puts $report "added    [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $report "removed  [join $entry { }]" }
foreach entry $clocked { puts $report "clock    [join $entry { }] um" }
if {[llength $chained]} { puts $report "scan     [lindex $chained 0] -> [join [lindex $chained 1] { -> }] -> [lindex $chained 2]" }
close $report

flow_hook before_save
flow_save
write_sdc [file rootname $output].sdc

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef [file rootname $output].spef
foreach corner $::flow_corners { read_spef -corner $corner [file rootname $output].spef }
flow_report_timing $::flow_reports/eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_reports/eco_limits.txt

puts [format "eco: %.1f%% utilization, %d router markers, %d antenna violations" $utilization $markers $antennas]
