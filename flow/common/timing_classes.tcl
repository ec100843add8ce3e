# =============================================================================
# timing_classes.tcl  Failing paths of a routed level, for classing
# =============================================================================

# The stage is read without constraints (FLOW_SDC is /dev/null), and the
# mode's file is read after the extracted parasitics, as for the hand-off.
source flow/common/setup.tcl

set reports $::flow_reports
foreach report {figures.txt setup.json hold.json setup_worst.txt hold_worst.txt setup_paths.txt setup_violators.txt
                ports.txt wires.txt unconstrained.txt} {
    file delete -force $reports/$report
}

# Parasitics
set spef [flow_setting FLOW_SPEF [file rootname [flow_setting FLOW_INPUT]].spef]
if {![file isfile $spef]} { error "timing classes: no parasitics $spef" }
foreach corner $::flow_corners { read_spef -corner $corner $spef }

# Constraints
set ::clock_tree_built 1
flow_read_sdc [flow_setting FLOW_MODE_SDC]
set_propagated_clock [all_clocks]

# The flow frees the test ports of a level so that scan paths get hold
# repair. Functional timing holds them again, so that shift paths stay out.
foreach port $::test_ports { set_case_analysis 0 [get_ports $port] }
flow_check_constrained $reports/unconstrained.txt

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------
set figures {}
lappend figures [list level  $::flow_block]
lappend figures [list period [get_property [get_clocks core_clk] period]]
lappend figures [list corner $::flow_corners]
lappend figures [list spef   $spef]

# An end can fail in more than one group (a register's data pin under its
# clock and under a port's maximum delay), so the groups' counts can add up
# to more than the timer's count of failing ends.
foreach {check side} {setup max hold min} {
    foreach group [sta::path_group_names] {
        set worst($group) ""
        set total($group) 0.0
        set failing($group) 0
    }
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst([$end path_group_name]) [expr {[$end slack] * 1e12}]
    }
    set ends {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set group [$end path_group_name]
        set total($group) [expr {$total($group) + [$end slack] * 1e12}]
        incr failing($group)
        lappend ends [get_full_name [$end pin]]
    }
    foreach group [sta::path_group_names] {
        if {$worst($group) eq ""} continue
        lappend figures [list ${check}_group $group [format %.1f $worst($group)] [format %.1f $total($group)] $failing($group)]
    }
    set counted [llength [lsort -unique $ends]]
    if {$counted != [sta::endpoint_violation_count $side]} {
        error "timing classes: $check groups hold $counted failing ends, the timer counts [sta::endpoint_violation_count $side]"
    }
    lappend figures [list ${check}_wns       [format %.1f [worst_slack -$side]]]
    lappend figures [list ${check}_tns       [format %.1f [total_negative_slack -$side]]]
    lappend figures [list ${check}_violators [sta::endpoint_violation_count $side]]
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
# Every setup end below the listing limit gives its worst path in full, for
# the classes. A limit above zero lists at a longer period the ends that
# fail at a shorter one.
set limit [flow_setting FLOW_SLACK_LIMIT 0]
set listed {}
foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    lappend listed [get_full_name [$end pin]]
}
lappend figures [list listed_limit $limit]
lappend figures [list listed_ends [llength [lsort -unique $listed]]]
report_checks -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $reports/setup.json
report_checks -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1 -no_line_splits > $reports/setup_violators.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format json > $reports/hold.json
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/${check}_worst.txt
}

# Worst setup path through each port, failing or not
set output [open $reports/ports.txt.tmp w]
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set end [lindex [find_timing_paths -path_delay max $side $port -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} continue
        puts $output [join [list $direction [get_full_name $port] [format %.1f [expr {[$end slack] * 1e12}]] \
            [$end path_group_name] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $output
file rename -force $reports/ports.txt.tmp $reports/ports.txt

# -----------------------------------------------------------------------------
# Routed wire length
# -----------------------------------------------------------------------------
# Length of every routed net, all of its branches, from the database's own
# wires. A net without wires is left out, so that none reads as 0 um.
set output [open $reports/wires.txt.tmp w]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    puts $output "[$net getName]\t[format %.2f [flow_microns [$wire getLength]]]"
}
close $output
file rename -force $reports/wires.txt.tmp $reports/wires.txt

set output [open $reports/figures.txt.tmp w]
foreach entry $figures { puts $output [join $entry \t] }
close $output
file rename -force $reports/figures.txt.tmp $reports/figures.txt
puts "timing classes $::flow_block at [get_property [get_clocks core_clk] period] ps:\
 setup [format %.1f [worst_slack -max]] ps over [sta::endpoint_violation_count max] ends,\
 hold [format %.1f [worst_slack -min]] ps"
