# =============================================================================
# cts.tcl  Clock tree, port budgets behind it and timing repair
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/$::flow_block/clock.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every macro input. Their
# clock pins are taken off before the tree and hung on a leaf of the
# register tree after it. Hardened blocks named in cts_tree_blocks stay on
# the tree, which allows for their own insertion delay.
if {![info exists ::cts_tree_blocks]} { set ::cts_tree_blocks {} }
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $::cts_tree_blocks} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
set tree_options {}
if {[info exists ::cts_buffer_distance]} { lappend tree_options -distance_between_buffers $::cts_buffer_distance }
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer \
    -max_skew $::cts_max_skew {*}$tree_options

# Where the builder puts a root buffer into a placement region whose
# registers are not all that it clocks, every tree cell that clocks
# registers outside its region leaves the region, and is set at the middle
# of its loads, or beside the clock pin that drives it. In one 1.25 GHz top
# the root buffer and the two below it went into the west band's region,
# and the legalizer took the root 290 um from its pin into the die's
# south-west corner.
proc flow_middle_of_loads {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc flow_sink_groups {net} {
    if {[info exists ::sink_groups($net)]} { return $::sink_groups($net) }
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {![[$inst getMaster] isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"
            && [[$output getNet] getSigType] eq "CLOCK"} {
            set groups [lsort -unique [concat $groups [flow_sink_groups [$output getNet]]]]
        } else {
            set groups [lsort -unique [concat $groups [list [$inst getGroup]]]]
        }
    }
    set ::sink_groups($net) $groups
}
set misplaced_root 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set root [$iterm getInst]
        set output [$root getFirstOutput]
        if {[$root getGroup] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[flow_sink_groups [$output getNet]] ne [list [$root getGroup]]} { set misplaced_root 1 }
    }
}
set freed {}
foreach inst [expr {$misplaced_root ? [$block getInsts] : {}}] {
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    if {[flow_sink_groups [$output getNet]] eq [list $group]} continue
    $group removeInst $inst
    lappend freed $inst
}
if {[llength $freed]} {
    for {set pass 0} {$pass < [llength $freed]} {incr pass} {
        foreach inst $freed {
            $inst setLocation {*}[flow_middle_of_loads [[$inst getFirstOutput] getNet]]
        }
    }
    foreach inst $freed {
        set input [lindex [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : "NULL"}}] NULL] 0]
        if {$input eq "" || ![llength [$input getBTerms]]} continue
        set box [[lindex [$input getBTerms] 0] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
    }
    detailed_placement
    puts "cts: [llength $freed] tree cells taken out of their regions: [join [lmap inst $freed {$inst getName}] {, }]"
}

# A net is ungated if no clock gate lies between it and the clock port.
proc flow_ungated {net} {
    if {[info exists ::ungated($net)]} { return $::ungated($net) }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set result 1
    } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set result 0
    } else {
        set result 0
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set result [flow_ungated [$iterm getNet]]
                break
            }
        }
    }
    set ::ungated($net) $result
}

# Each macro clock pin joins the ungated leaf net whose driver is nearest.
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $leaves $net] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![flow_ungated $net]} continue
    lappend leaves $net
}
foreach {iterm original} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach net $leaves {
        lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { set best $original }
    $iterm connect $best
    puts [format "macro clock %-44s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$best getName] [flow_microns $best_distance]]

    # A buffer beside the leaf's driver takes the wire to the macro. Hung on
    # the leaf itself, a list SRAM 37 um away slowed the leaf's edges to
    # 67.6 ps at TT against the 60 ps limit.
    lassign [[$best getFirstOutput] getAvgXY] found leaf_x leaf_y
    insert_buffer -buffer_cell [lindex $::cts_buffers 1] \
        -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [flow_microns $leaf_x] [flow_microns $leaf_y]] \
        -buffer_name macro_clock -net_name macro_clock_net
}

# -----------------------------------------------------------------------------
# Leaf balancing
# -----------------------------------------------------------------------------
# Where the level sets ::cts_balance_buffers, every register group and
# hardened block that the tree reaches early gets delay in front of it,
# with each block counted at its own insertion delay.
if {[info exists ::cts_balance_buffers]} {
    source flow/common/clock_balance.tcl
    set_propagated_clock [all_clocks]
    clock_balance_level $::flow_reports/cts_balance.txt placement
    detailed_placement
}

# -----------------------------------------------------------------------------
# Timing behind the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_constraints

# Where the level sets ::cts_keep_tree, every cell that drives a clock net
# stays where the builder set it, out of reach of the repair's moves.
if {[info exists ::cts_keep_tree]} {
    set kept_tree_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        $inst setDoNotTouch 1
        incr kept_tree_cells
    }
    puts "cts: $kept_tree_cells clock tree cells kept in place"
}

estimate_parasitics -placement
repair_timing -setup
flow_repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $::flow_reports/cts
flow_report_area   $::flow_reports/cts_area.txt
report_clock_skew -digits 1 > $::flow_reports/cts_skew.txt
flow_check_constrained $::flow_reports/cts_check_setup.txt

flow_hook before_save
flow_save
