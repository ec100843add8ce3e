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
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer \
    -max_skew $::cts_max_skew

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
