# =============================================================================
# layout_hooks.tcl  Layout tool commands beyond OpenROAD's
# =============================================================================

namespace eval hook {}

# -----------------------------------------------------------------------------
# After reading the design
# -----------------------------------------------------------------------------
# The repair's noise cures buffer every net into or over a hardened block for
# sharper edges against switching neighbours. No limit of the specification
# asks for that, and sign-off times no crosstalk: at the top of release 1.0
# these cures were 6,897 of the 10,908 cells that the global-route repair
# added. Slew, capacitance and fanout limits are still repaired.
#
# Estimates take the extraction rules, so that placement and global routes
# foretell the extracted wires. With the platform's layer values alone, the
# global-route estimate of the routed 1.0 top put a spine register's clock
# at 402.9 ps at FF where extraction gave 340.0, so hold repair padded paths
# that met by 100 ps and the leaves were balanced on wrong arrivals. With the
# rules the same estimate read 338.6 ps.
proc hook::after_read {} {
    set_signoff_parts -noise_cures 0
    set_extraction_rules_file $::flow_platform/rcx_patterns.rules
}

# -----------------------------------------------------------------------------
# After global placement
# -----------------------------------------------------------------------------
# The timing-driven placer of laypnr 0.25 gives some of the buffers that it
# adds the region of another net's loads: a buffer of the core reset went to
# the east band while all its loads lay in the west band, and the last
# repeater to a far bank stayed in the west band beside its driver. A buffer none of whose loads lies in its own region leaves
# that region and is set between its driver and its loads, before the stage
# is timed.
proc hook::rehome_buffers {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || ![string match rebuffer* [$inst getName]]} continue
        set loads {}
        set ends {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend loads [$other getInst] }
                if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend ends [$other getInst] }
            }
        }
        set groups [lsort -unique [lmap load $loads { $load getGroup }]]
        if {$group in $groups || ![llength $loads]} continue
        set x 0
        set y 0
        set ends [concat $ends $loads]
        foreach end $ends {
            lassign [$end getLocation] end_x end_y
            incr x $end_x
            incr y $end_y
        }
        $group removeInst $inst
        $inst setLocation [expr {$x / [llength $ends]}] [expr {$y / [llength $ends]}]
        incr moved
    }
    set gathered [hook::gather_chains]
    if {$moved || $gathered} {
        puts "hook: $moved placement buffers taken out of a region that their loads are not in"
        puts "hook: $gathered placement buffers gathered into the region of their chain's ends"
        estimate_parasitics -placement
    }
}

# The same placer also strings buffers of a net whose ends stand together in
# one region far out of it: in the 1.25 GHz grade's first top (run 57) a key
# bit ran from its flop in the west band 220 um east and back to its
# polarity inverter beside the flop, then east again to bank 7, and missed
# by 10 ps. A chain of placement buffers outside every region whose driver
# and loads all lie in one region joins that region at their mean location.
proc hook::chain_ends {inst visited_name} {
    upvar $visited_name visited
    set chain {}
    set ends {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[info exists visited($current)]} continue
        set visited($current) 1
        lappend chain $current
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} { return {} }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $current} continue
                if {!([$iterm isOutputSignal] && [$other isInputSignal]) && !([$iterm isInputSignal] && [$other isOutputSignal])} continue
                if {[string match rebuffer* [$neighbour getName]]} {
                    if {[$neighbour getGroup] ne "NULL"} { return {} }
                    lappend queue $neighbour
                } else {
                    lappend ends $neighbour
                }
            }
        }
    }
    list $chain [lsort -unique $ends]
}

proc hook::gather_chains {} {
    set gathered 0
    array set visited {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists visited($inst)] || [$inst getGroup] ne "NULL" || ![string match rebuffer* [$inst getName]]} continue
        lassign [hook::chain_ends $inst visited] chain ends
        if {![llength $ends]} continue
        set groups [lsort -unique [lmap end $ends { $end getGroup }]]
        if {[llength $groups] != 1 || $groups eq "NULL"} continue
        set x 0
        set y 0
        foreach end $ends {
            lassign [$end getLocation] end_x end_y
            incr x $end_x
            incr y $end_y
        }
        foreach member $chain {
            $groups addInst $member
            $member setLocation [expr {$x / [llength $ends]}] [expr {$y / [llength $ends]}]
            incr gathered
        }
    }
    return $gathered
}

# Paths within 100 ps of failing, each with its share of logic, wire and skew.
proc hook::after_place {} {
    hook::rehome_buffers
    report_failing_paths -format tsv -scene ss -slack_max 100 -max_count 40 \
        -file $::flow_reports/place_near_paths.tsv
}

# -----------------------------------------------------------------------------
# After legal placement
# -----------------------------------------------------------------------------
# Crowded places of a trial route, worst first, as a DRC report.
proc hook::after_legalize {} {
    check_routability -allow_congestion -report_file $::flow_reports/legal_routability.rpt
}
