# =============================================================================
# timing.tcl  Flat timing of the top with its banks linked in
# =============================================================================

# Settings come as FLAT_* environment variables from flow/flat.mk.
proc flat_setting {name {default "\x00"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "\x00"} { error "flat: $name is not set" }
    return $default
}

# Level of a pin or instance: one of the banks, or the top.
proc flat_level {name banks} {
    foreach bank $banks {
        if {[string first $bank/ $name] == 0} { return $bank }
    }
    return top
}

# Runs a command and stops at any name that it cannot find.
proc flat_checked {what command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} result]
    set messages [utl::teeStringEnd]
    if {$failed} { error "flat: $what failed: $result" }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing|no instance).*$} $messages]
    if {[llength $unmatched]} { error "flat: $what names what the design lacks:\n[join $unmatched \n]" }
    return $result
}

set started [clock milliseconds]
set mode    [flat_setting FLAT_MODE]
set corner  [flat_setting FLAT_CORNER]
set reports [flat_setting FLAT_REPORTS]
file mkdir $reports
foreach report {figures.txt setup.json hold.json setup.txt hold.txt setup_violators.txt hold_violators.txt
                setup_internal.json hold_internal.json setup_internal.txt hold_internal.txt
                setup_internal_violators.txt hold_internal_violators.txt
                annotation.txt unconstrained.txt} {
    file delete -force $reports/$report
}

set_thread_count [flat_setting FLAT_THREADS 4]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set top           [flat_setting FLAT_TOP]
set block         [flat_setting FLAT_BLOCK]
set top_netlist   [flat_setting FLAT_TOP_NETLIST]
set top_spef      [flat_setting FLAT_TOP_SPEF]
set block_netlist [flat_setting FLAT_BLOCK_NETLIST]
set block_spef    [flat_setting FLAT_BLOCK_SPEF]
set top_sdc       [flat_setting FLAT_TOP_SDC]
set block_sdc     [flat_setting FLAT_BLOCK_SDC]
set libs          [flat_setting FLAT_LIBS]

foreach file [concat $libs $top_netlist $top_spef $block_netlist $block_spef $top_sdc $block_sdc] {
    if {![file isfile $file]} { error "flat: missing input $file" }
}

set figures {}
lappend figures [list mode           $mode]
lappend figures [list corner         $corner]
lappend figures [list top_netlist    $top_netlist]
lappend figures [list top_spef       $top_spef]
lappend figures [list top_parasitics [flat_setting FLAT_TOP_PARASITICS extracted]]
lappend figures [list block_netlist  $block_netlist]
lappend figures [list block_spef     $block_spef]
lappend figures [list top_sdc        $top_sdc]
lappend figures [list block_sdc      $block_sdc]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# A session holds one corner, because clock latencies of several corners mix
# in one session.
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The design is linked from the timing views alone, without LEF, which keeps
# each bank as an instance of the hierarchy that read_spef -path can find.
# Fill and taps have no timing view and link as empty boxes.
read_verilog $block_netlist
read_verilog $top_netlist
utl::teeStringBegin
set linked [link_design -hier $top]
set messages [utl::teeStringEnd]
if {!$linked} { error "flat: $top does not link" }

set physical_only {FILLER* TAPCELL* DECAP*}
set unlinked {}
foreach {line master} [regexp -all -inline -line {(\S+) is neither a module nor a library cell.*$} $messages] {
    set known 0
    foreach pattern $physical_only { if {[string match $pattern $master]} { set known 1 } }
    if {!$known} { lappend unlinked $master }
}
if {[llength $unlinked]} { error "flat: no module or timing view for [lsort -unique $unlinked]" }

set banks {}
foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
    if {![get_property $cell is_hierarchical]} {
        error "flat: [get_full_name $cell] is linked to a timing view, not to the $block netlist"
    }
    lappend banks [get_full_name $cell]
}
if {![llength $banks]} { error "flat: $top holds no instance of $block" }
lappend figures [list banks [llength $banks]]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every bank instance reads the same extracted file below its own path.
flat_checked "reading $top_spef" { read_spef $top_spef }
foreach bank $banks {
    flat_checked "reading $block_spef into $bank" { read_spef -path $bank $block_spef }
}

# Driver nets by level, the top's input ports included
set levels [concat top $banks]
foreach level $levels {
    set drivers($level) 0
    set missing($level) 0
}
foreach port [all_inputs] { incr drivers(top) }
foreach pin [get_pins -hier * -filter "direction == output"] {
    if {[get_property $pin is_hierarchical] || [get_property $pin net] eq ""} continue
    incr drivers([flat_level [get_full_name $pin] $banks])
}

# Drivers without parasitics, or with part of their net missing, count as
# not annotated.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set file [open $reports/annotation.txt]
set listed 0
while {[gets $file line] >= 0} {
    if {[regexp {^Found (\d+) (?:unannotated|partially unannotated) drivers} $line -> count]} {
        incr listed $count
        continue
    }
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne ""} { incr missing([flat_level $name $banks]) }
}
close $file
set counted 0
foreach level $levels { incr counted $missing($level) }
if {$counted != $listed} { error "flat: annotation report lists $counted drivers, its counts say $listed" }

set least_share [flat_setting FLAT_MIN_ANNOTATED]
set short {}
foreach level $levels {
    if {!$drivers($level)} { error "flat: $level has no driver nets" }
    set share [expr {1.0 - double($missing($level)) / $drivers($level)}]
    lappend figures [list annotated $level $drivers($level) $missing($level) [format %.5f $share]]
    if {$share < $least_share} { lappend short [format "%s %.2f%%" $level [expr {100.0 * $share}]] }
}
if {[llength $short]} {
    error "flat: parasitics cover less than [expr {100.0 * $least_share}]% of the driver nets of: [join $short {, }]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The helper in the SDC measures the propagated tree, so the tree counts as
# built. Its port budgets then count from the mean arrival of every register,
# the banks' included, while the top's own sign-off counts the top's alone.
source flow/common/checks.tcl
set ::clock_tree_built 1
set ::core_period_ps [flat_setting FLAT_CORE_PERIOD]
foreach sdc $top_sdc { flow_read_sdc $sdc }

# The bank's own constraints set its port budgets, clock and mode, which the
# top's paths and constraints stand for here. Only its derates carry over,
# and its clock and case values are checked against the top's. A command of
# any other kind stops the run, so that nothing is dropped unseen.
proc flat_block_sdc {file banks} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        set body [string trim $command]
        set command ""
        if {$body eq "" || [string index $body 0] eq "#"} continue
        regexp {^(\S+)} $body -> verb
        switch -- $verb {
            set_timing_derate {
                flat_checked "$file: $body" [list uplevel #0 $body]
            }
            source {
                set sourced [lindex $body 1]
                if {$sourced eq [flat_setting FLAT_SDC_HELPER]} continue
                if {$sourced eq "constraints/core_period.sdc"} continue
                flat_block_sdc $sourced $banks
            }
            create_clock {
                if {![regexp -- {-name\s+(\S+)} $body -> name] || ![regexp -- {-period\s+(\S+)} $body -> period]} {
                    error "flat: $file: clock without a name and period: $body"
                }
                set period [uplevel #0 [list subst $period]]
                set clock [get_clocks -quiet $name]
                if {$clock eq ""} { error "flat: $file: the top has no clock $name" }
                if {abs([get_property $clock period] - $period) > 0.001} {
                    error "flat: $file: $name has a period of $period, the top's [get_property $clock period]"
                }
            }
            set_case_analysis {
                if {![regexp -- {^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]$} $body -> value port]} {
                    error "flat: $file: case analysis on other than one port: $body"
                }
                foreach bank $banks {
                    with_output_to_variable constant [list report_constant [get_pins $bank/$port]]
                    set constant [lindex [split [string trim $constant] \n] end]
                    if {![regexp {^\S+\s+(\S+)} $constant -> flat] || $flat ne $value} {
                        error "flat: $file: $bank/$port is '$constant' in this mode, not $value"
                    }
                }
            }
            set_clock_uncertainty - set_driving_cell - set_load - set_input_delay - set_output_delay - set {}
            default {
                error "flat: $file: no rule for $verb in flat timing: $body"
            }
        }
    }
}
foreach sdc $block_sdc { flat_block_sdc $sdc $banks }

set_propagated_clock [all_clocks]
flow_check_constrained $reports/unconstrained.txt

# -----------------------------------------------------------------------------
# Clock arrival by level
# -----------------------------------------------------------------------------
# The spread between the top's registers and each bank's shows how well the
# top's tree allows for the banks' own insertion delay.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach level $levels { set arrivals($level) {} }
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend arrivals([flat_level [get_full_name $pin] $banks]) [get_property $pin arrival_max_rise]
    }
    foreach level $levels {
        set times $arrivals($level)
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend figures [list clock_arrival $clock_name $level [llength $times] \
            [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
            [format %.1f [tcl::mathfunc::max {*}$times]]]
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Every path group gives its worst paths, one per endpoint, and the summary
# takes the worst of all groups. The violating endpoints are listed in full.
set paths [flat_setting FLAT_PATHS]
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format json > $reports/$check.json
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format full -fields {fanout capacitance slew} -digits 1 > $reports/$check.txt
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 1 -no_line_splits > $reports/${check}_violators.txt
    set worst($check) [format %.1f [worst_slack -$side]]
    lappend figures [list ${check}_wns       $worst($check)]
    lappend figures [list ${check}_tns       [format %.1f [total_negative_slack -$side]]]
    lappend figures [list ${check}_violators [sta::endpoint_violation_count $side]]
}

# -----------------------------------------------------------------------------
# Paths without a top port
# -----------------------------------------------------------------------------
# Port budgets here count from a reference that the banks' registers move,
# so the judged figures leave out every path from or to a top port. The top's
# own sign-off times those with its own reference.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format json > $reports/${check}_internal.json
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format full -fields {fanout capacitance slew} -digits 1 > $reports/${check}_internal.txt
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 1 -no_line_splits > $reports/${check}_internal_violators.txt
    set internal($check) [format %.1f [worst_slack -$side]]
    lappend figures [list ${check}_internal_wns       $internal($check)]
    lappend figures [list ${check}_internal_tns       [format %.1f [total_negative_slack -$side]]]
    lappend figures [list ${check}_internal_violators [sta::endpoint_violation_count $side]]
}

lappend figures [list runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]]

set output [open $reports/figures.txt.tmp w]
foreach entry $figures { puts $output [join $entry \t] }
close $output
file rename -force $reports/figures.txt.tmp $reports/figures.txt
puts "flat $mode $corner: worst setup slack $worst(setup) ps, hold $worst(hold) ps;\
 without top ports $internal(setup) ps, $internal(hold) ps"
