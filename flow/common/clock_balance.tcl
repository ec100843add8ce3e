# =============================================================================
# clock_balance.tcl  Leaf delays that even out a built clock tree
# =============================================================================

# Clock insertion delay of a hardened block from its timing view: the middle
# of the minimum and maximum clock tree paths at the sharpest input slew.
proc clock_block_insertion {lib_file pin} {
    set text [read [set channel [open $lib_file]]][close $channel]
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { error "clock_balance: no pin $pin in $lib_file" }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0} { error "clock_balance: no $kind on $pin in $lib_file" }
        if {![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE]+)} $text -> value]} {
            error "clock_balance: no cell_rise table for $kind in $lib_file"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Sinks of a clock in groups that share one driver. A register group is the
# set of clock pins on one net, and each hardened block's clock pin is a
# group of its own, counted with the block's own insertion delay.
proc clock_sink_groups {clock block_delays} {
    set groups {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[dict exists $block_delays $master]} {
            dict set groups "block:[get_full_name $pin]" [list [list $pin] [dict get $block_delays $master]]
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $groups $net]} {
            dict set groups $net [list [concat [lindex [dict get $groups $net] 0] [list $pin]] {0.0 0.0}]
        } else {
            dict set groups $net [list [list $pin] {0.0 0.0}]
        }
    }
    return $groups
}

# Where the delay goes in. A register group whose driver is a repeater is
# delayed in front of that repeater, so that the new buffer drives one short
# wire and the leaf net stays as the tree built it. Placed in front of the
# registers, weak buffers drove up to 30 um of leaf wire, which the placement
# estimate priced at a third of its delay on the global routes. A block pin,
# and a group behind a clock gate, is delayed in front of its own pins.
proc clock_delay_point {is_block pins} {
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$is_block || $driver eq "NULL"} {
        lassign [$iterm getAvgXY] -> x y
        return [list [list [get_full_name [lindex $pins 0]]] $x $y]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
    }
    lassign [$driver getAvgXY] -> x y
    if {[llength $inputs] == 1 && ![string match ICG* [[$inst getMaster] getName]]} {
        set input [lindex $inputs 0]
        return [list [list "[$inst getName]/[[$input getMTerm] getName]"] $x $y]
    }
    return [list [lmap pin $pins { get_full_name $pin }] $x $y]
}

# Mean arrival of a group's sinks at the slow corner, plus its insertion.
# Where the level gives ::cts_balance_fast_weight, the early arrival at the
# fast corner, with the block's fast insertion and brought to the slow
# corner's scale, counts in with that weight, since buffers and wires scale
# apart between the corners and a tree balanced at SS alone spread 70 ps at
# FF at the top.
proc clock_group_arrival {pins offset} {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    set slow [expr {$slow / [llength $pins] + [lindex $offset 0]}]
    if {![info exists ::cts_balance_fast_weight] || [llength $offset] < 2} { return $slow }
    set fast [expr {$fast / [llength $pins] + [lindex $offset 1]}]
    set weight $::cts_balance_fast_weight
    expr {(1.0 - $weight) * $slow + $weight * $::cts_balance_fast_scale * $fast}
}

# The inserted buffer takes the size that brings its group closest to the
# target, since one size alone overshot by up to 40 ps on large groups.
proc clock_size_buffer {inst buffers pins offset target} {
    set db_inst [[ord::get_db_block] findInst $inst]
    if {$db_inst eq "NULL"} { set db_inst [sta::sta_to_db_inst $inst] }
    set best ""
    set best_error Inf
    foreach buffer $buffers {
        $db_inst swapMaster [[ord::get_db] findMaster $buffer]
        set error [expr {abs($target - [clock_group_arrival $pins $offset])}]
        if {$error < $best_error} { set best $buffer; set best_error $error }
    }
    $db_inst swapMaster [[ord::get_db] findMaster $best]
}

# Every group that reaches its sinks more than the tolerance ahead of the
# latest group of the built tree gets one more buffer in front of its sinks
# a round, until none does. A buffer costs 15 to 25 ps at the slow corner, so a group that
# lags by less than half of that is left alone.
proc clock_balance {clock buffers tolerance rounds block_delays report {parasitics placement}} {
    set out [open $report w]
    puts $out [format "%-6s %8s %8s %8s %8s" round groups late_ps early_ps buffers]
    set added 0
    set target ""
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -$parasitics
        if {$round == 0 && [info exists ::cts_balance_fast_weight]} {
            set slow 0.0
            set fast 0.0
            foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
                set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
                set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
            }
            set ::cts_balance_fast_scale [expr {$slow / $fast}]
            puts $out [format "fast corner weight %.2f, scale %.3f" $::cts_balance_fast_weight $::cts_balance_fast_scale]
        }
        set groups [clock_sink_groups $clock $block_delays]
        set arrivals {}
        dict for {name group} $groups {
            dict set arrivals $name [clock_group_arrival {*}$group]
        }
        set late  [tcl::mathfunc::max {*}[dict values $arrivals]]
        set early [tcl::mathfunc::min {*}[dict values $arrivals]]
        if {$target eq ""} { set target $late }
        set inserted 0
        if {$round < $rounds} {
            dict for {name arrival} $arrivals {
                if {$target - $arrival <= $tolerance} continue
                set pins [lindex [dict get $groups $name] 0]
                lassign [clock_delay_point [string match block:* $name] $pins] loads x y
                set inst [insert_buffer -buffer_cell [lindex $buffers end] -load_pins $loads \
                    -location [list [flow_microns $x] [flow_microns $y]] \
                    -buffer_name clock_balance -net_name clock_balance_net]
                # A buffer that drives the registers itself, behind a clock
                # gate, keeps to the three largest sizes. Sized for delay
                # alone, a BUFx2 there left 24 register clock pins at
                # 63.7 ps of slew at TT against the 60 ps limit.
                set sizes [expr {[llength $loads] > 1 ? [lrange $buffers end-2 end] : $buffers}]
                clock_size_buffer $inst $sizes $pins [lindex [dict get $groups $name] 1] $target
                incr inserted
            }
        }
        incr added $inserted
        puts $out [format "%-6d %8d %8.1f %8.1f %8d" $round [dict size $groups] $late $early $inserted]
        if {!$inserted} break
    }
    close $out
    return $added
}

# The level's settings from its clock.tcl, with each hardened block's
# insertion delay from its slow-corner and fast-corner views
proc clock_balance_level {report parasitics} {
    set block_delays {}
    foreach lib [flow_setting FLOW_BLOCK_LIBS_SS ""] fast_lib [flow_setting FLOW_BLOCK_LIBS_FF ""] {
        set master [file rootname [file tail $lib]]
        regsub {_SS$} $master {} master
        dict set block_delays $master [list [clock_block_insertion $lib $::cts_balance_pin] \
            [clock_block_insertion $fast_lib $::cts_balance_pin]]
    }
    set added [clock_balance $::cts_balance_clock $::cts_balance_buffers $::cts_balance_tolerance \
        $::cts_balance_rounds $block_delays $report $parasitics]
    puts "clock balance: $added buffers on $parasitics parasitics, blocks [join $block_delays { }]"
    return $added
}
