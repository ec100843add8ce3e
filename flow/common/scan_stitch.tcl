# =============================================================================
# scan_stitch.tcl  Stitch the scan chains by location
# =============================================================================

source flow/common/setup.tcl

set block [ord::get_db_block]

# Chain c runs from scan_in[f + c] to scan_out[f + c], where f is the first
# chain of the level, and holds flops of one clock.
if {![info exists ::scan_chain_clocks]} {
    set ::scan_chain_clocks [lrepeat $::scan_chains [get_name [lindex [all_clocks] 0]]]
}
if {![info exists ::scan_first_chain]} { set ::scan_first_chain 0 }
# Flops that must not end a chain, such as a synchronizer's first stage.
if {![info exists ::scan_not_last]} { set ::scan_not_last {} }
# Order within a chain: strips, nearest or gated
if {![info exists ::scan_order]} { set ::scan_order strips }

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
proc flop_clock {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} { error "scan_stitch: [$inst getName] has [llength $clocks] clocks" }
    get_name [lindex $clocks 0]
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend flops [flop_clock $inst] [list $inst $x $y [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# The flops of one clock are cut by x into one strip for each of its chains.
# A chain runs down the west half of its strip and back up the east half, so
# that it starts and ends at the north edge, where its pins are.
proc strip_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 2 [lrange $members $half end]]
    concat $down $up
}

# Where the flops lie along bands and a spine rather than over a square, a
# chain takes each next flop nearest to the last, from its input pin on.
proc nearest_order {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $members {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set next [lindex $members $best]
        lappend order $next
        set members [lreplace $members $best $best]
        lassign $next -> x y
    }
    return $order
}

# The flops behind one clock gate share a branch of the tree, while two
# gates' branches can reach their flops tens of ps apart, which costs hold
# cells at every scan input where a chain crosses from one to the other. A
# gated chain therefore takes the flops of one gate's net together, nearest
# first, and goes on to the gate whose nearest flop lies nearest to its end.
# At the release 1.0 top, chains in nearest order crossed between the merge
# slots' gates at most flops, and 2,754 scan inputs took 5,084 hold cells.
proc gated_order {members x y} {
    set groups [dict create]
    foreach entry $members { dict lappend groups [lindex $entry 3] $entry }
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance Inf
        dict for {net group} $groups {
            foreach entry $group {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$distance < $best_distance} { set best $net; set best_distance $distance }
            }
        }
        set part [nearest_order [dict get $groups $best] $x $y]
        lappend order {*}$part
        dict unset groups $best
        lassign [lindex $part end] -> x y
    }
    return $order
}

proc pin_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_order {members chain} {
    if {$::scan_order in {nearest gated}} {
        return [${::scan_order}_order $members {*}[pin_location "scan_in\[[expr {$::scan_first_chain + $chain}]\]"]]
    }
    strip_order $members
}

proc not_last {order} {
    set last [lindex $order end 0]
    foreach pattern $::scan_not_last {
        if {[string match $pattern [$last getName]]} {
            return [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
    }
    return $order
}

set chains {}
dict for {clock members} $flops {
    set numbers {}
    for {set chain 0} {$chain < [llength $::scan_chain_clocks]} {incr chain} {
        if {[lindex $::scan_chain_clocks $chain] eq $clock} { lappend numbers $chain }
    }
    if {![llength $numbers]} { error "scan_stitch: no chain for clock $clock" }
    set members [lsort -integer -index 1 $members]
    set count [llength $members]
    set strips [llength $numbers]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$count * $strip / $strips}]
        set last  [expr {$count * ($strip + 1) / $strips - 1}]
        set chain [lindex $numbers $strip]
        dict set chains $chain [not_last [chain_order [lrange $members $first $last] $chain]]
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# SDFH has QN only, so a chain inverts at every flop.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    return $bterm
}

# Where the level names a test-mode port and a gate in ::scan_port_gate,
# each chain meets its scan ports through that gate, so that the ports carry
# no path in functional mode, where case analysis holds the test mode low.
proc scan_gate {name input} {
    lassign $::scan_port_gate mode cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "scan_stitch: no cell $cell" }
    set mode_net [[$block findBTerm $mode] getNet]
    if {$mode_net eq "NULL"} { error "scan_stitch: port $mode has no net" }
    set gate [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $output
    return $output
}

set report [open $::flow_reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first .. last"]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set port [expr {$::scan_first_chain + $chain}]
    set input [port_net "scan_in\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $net
    }
    if {[info exists ::scan_port_gate]} { set net [scan_gate scan_in_gate_$port $net] }
    foreach entry $order {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low until now.
    set output [port_net "scan_out\[$port\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        set loads [lmap iterm [$tied getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads] && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    if {[info exists ::scan_port_gate]} { set net [scan_gate scan_out_gate_$port $net] }
    $output connect $net

    set clock [lindex $::scan_chain_clocks $chain]
    puts $report [format "%-6d %-10s %7d  %s .. %s" $port $clock [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    set listing [open $::flow_reports/scan_chain_$port.txt w]
    foreach entry $order { puts $listing [[lindex $entry 0] getName] }
    close $listing
}
close $report
if {[info exists ::scan_port_gate]} { global_connect }

flow_hook before_save
flow_save
