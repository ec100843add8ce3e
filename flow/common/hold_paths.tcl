# =============================================================================
# hold_paths.tcl  Paths that the hold buffers of a layout pad
# =============================================================================

source flow/common/setup.tcl
source flow/common/routing.tcl

set output [flow_setting FLOW_OUTPUT]

# Parasitics of the stage. Clock arrivals are read at the latest corner
# loaded, so the run loads FF alone for the arrivals that hold sees.
set spef [file rootname [flow_setting FLOW_INPUT]].spef
flow_propagated_constraints
if {[file exists $spef]} {
    foreach corner $::flow_corners { read_spef -corner $corner $spef }
    set parasitics "spef [file tail $spef]"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Helpers
proc hold_cell {inst} { string match hold* [$inst getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return "none"
}

proc clock_pin_arrival {inst_name corner} {
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
        if {[get_property $pin is_clock]} {
            set arrival [get_property $pin arrival_max_rise]
            return [format %.1f $arrival]
        }
    }
    return "-"
}

# Walk each tree of hold cells from its head, the first one that a
# non-hold cell or a port drives, to the pins that it pads.
proc hold_tree {inst} {
    set cells 1
    set ends {}
    set net [output_net $inst]
    if {$net eq "NULL"} { return [list 1 {}] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[hold_cell $load]} {
            lassign [hold_tree $load] more loads
            incr cells $more
            lappend ends {*}$loads
        } else {
            lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    list $cells $ends
}

# Trees
set out [open $output w]
puts $out "block $::flow_block"
puts $out "parasitics $parasitics"
puts $out "# head_driver cells end end_master hold_ff_ps setup_ss_ps start start_clock_ps end_clock_ps"
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_cell $inst]} continue
    incr total
    set in [input_net $inst]
    if {$in ne "NULL"} {
        set driver_iterms [lmap iterm [$in getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $driver_iterms] && [hold_cell [lindex $driver_iterms 0]]} continue
    }
    set head [net_driver $in]
    lassign [hold_tree $inst] cells ends
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} { set pin [get_ports -quiet $end] }
        set master [expr {[string first / $end] > 0 ? [get_property [get_cells [file dirname $end]] ref_name] : "port"}]
        set hold "-"
        set setup "-"
        set start "-"
        set start_clock "-"
        set end_clock "-"
        if {$pin ne ""} {
            set path [find_timing_paths -path_delay min -to $pin -corner ff]
            if {$path ne ""} {
                set hold [format %.1f [get_property $path slack]]
                set start [get_full_name [get_property $path startpoint]]
                set start_inst [file dirname $start]
                if {$start_inst ne "."} { set start_clock [clock_pin_arrival $start_inst ff] }
            }
            if {"ss" in $::flow_corners} {
                set path [find_timing_paths -path_delay max -to $pin -corner ss]
                if {$path ne ""} { set setup [format %.1f [get_property $path slack]] }
            }
            if {[string first / $end] > 0} { set end_clock [clock_pin_arrival [file dirname $end] ff] }
        }
        puts $out "$head $cells $end $master $hold $setup $start $start_clock $end_clock"
    }
}
puts $out "hold_cells $total"
close $out
puts "hold_paths: $total hold cells written to $output"
