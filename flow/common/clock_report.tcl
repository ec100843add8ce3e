# =============================================================================
# clock_report.tcl  Clock arrival at the sinks of a layout, one corner
# =============================================================================

proc clock_setting {name {default "\x00"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "\x00"} { error "clock_report: $name is not set" }
    return $default
}

set block    [clock_setting FLOW_BLOCK]
set platform [clock_setting FLOW_PLATFORM]
set corner   [clock_setting FLOW_CORNER]
set def      [clock_setting FLOW_DEF]
set spef     [clock_setting FLOW_SPEF ""]
set output   [clock_setting FLOW_OUTPUT]
set_thread_count [clock_setting FLOW_THREADS 4]

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
# One corner a session, since a second corner loaded beside the first changes
# the latencies that are reported.
foreach lef [clock_setting FLOW_LEFS] { read_lef $lef }
foreach lib [clock_setting FLOW_LIBS] { read_liberty $lib }
read_def $def

source $platform/setRC.tcl
source flow/$block/setup.tcl
source flow/$block/clock.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The figures are the tree's own, so the derates and the uncertainty that
# the functional constraints add are taken off again.
set ::core_period_ps [clock_setting FLOW_CORE_PERIOD]
read_sdc [clock_setting FLOW_SDC]
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$spef ne ""} {
    read_spef $spef
    set parasitics "spef [file tail $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# One line a sink with its rising-edge arrival in ps, macros (SRAMs and
# hardened blocks) apart from the registers.
set out [open $output w]
puts $out "block $block"
puts $out "def $def"
puts $out "corner $corner"
puts $out "parasitics $parasitics"
if {[info exists ::cts_max_skew]} { puts $out "tree_max_skew_ps $::cts_max_skew" }
puts $out "clock_pins [llength [all_registers -clock_pins]]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[[[ord::get_db] findMaster $master] isBlock] ? "macro" : "register"}]
        puts $out "sink $name $kind [get_full_name $pin] $arrival"
    }
}

# -----------------------------------------------------------------------------
# Tool reports
# -----------------------------------------------------------------------------
set prefix [file rootname $output]
report_clock_skew -setup -digits 2 > ${prefix}_skew_setup.txt
report_clock_skew -hold  -digits 2 > ${prefix}_skew_hold.txt
puts $out "skew_setup ${prefix}_skew_setup.txt"
puts $out "skew_hold ${prefix}_skew_hold.txt"

# The nets that reach the sinks must carry parasitics from the SPEF, so
# their drivers are listed beside the unannotated ones.
if {$spef ne ""} {
    report_parasitic_annotation -report_unannotated > ${prefix}_annotation.txt
    puts $out "annotation ${prefix}_annotation.txt"
    set drivers {}
    foreach net [get_nets -of_objects [all_registers -clock_pins]] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $pin] 1
        }
    }
    foreach pin [dict keys $drivers] { puts $out "leaf_driver $pin" }
}
puts $out "end"
close $out
