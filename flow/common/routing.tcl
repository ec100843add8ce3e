# =============================================================================
# routing.tcl  Procs shared by the routing and finishing stages
# =============================================================================

if {[flow_setting FLOW_ROUTE_HOOKS ""] ne ""} { source [flow_setting FLOW_ROUTE_HOOKS] }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Behind the tree the port budgets count from the mean register arrival, so
# the constraints are read again with propagated clocks.
proc flow_propagated_constraints {} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    flow_constraints
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port must meet a buffer or an inverter. A scan chain can end
# on a flop that drives its output port straight, so such an output gets a
# buffer of its own.
proc flow_is_buffer {pin} {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# A port's buffer is placed at its pin, since the insertion places it by the
# nets as they stand. The grade's first top (run 57) had the hit_valid buffer
# 110 um up the east edge from its pin and its driver, which cost 50 ps. The
# buffer joins the fence of the cell that it serves, since the legalizer
# keeps every other cell out of a fence.
proc flow_place_at_pin {inst port} {
    set block [ord::get_db_block]
    set groups {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend groups [[$other getInst] getGroup] }
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} { $groups addInst $inst }
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}

proc flow_buffer_ports {buffer_cell} {
    set added 0
    foreach port [all_outputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
        if {[llength $drivers] != 1 || [flow_is_buffer [lindex $drivers 0]]} continue
        insert_buffer -buffer_cell $buffer_cell -load_pins $port -buffer_name port_buffer -net_name port_net
        set driver [get_pins -of_objects [get_nets -of_objects $port] -filter {direction == output}]
        flow_place_at_pin [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] $port
        incr added
    }
    puts "port buffers added: $added"
    return $added
}

# Every input that meets logic gets a buffer of its own too, before global
# routing, so that the repairs there time the ports with it. Added on the
# routed wires at the ECO stage, 44 input buffers took 5 ps of setup from
# the hit credit with no repair left to win it back.
# It returns the nets that it changed.
proc flow_buffer_inputs {buffer_cell} {
    set changed {}
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter {direction == input}]
        if {![llength $loads] || [llength [lmap load $loads { expr {[flow_is_buffer $load] ? [continue] : $load} }]] == 0} continue
        lappend changed [get_full_name $net]
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name port_buffer -net_name port_net
        set load [get_pins -of_objects [get_nets -of_objects $port] -filter {direction == input}]
        flow_place_at_pin [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]] $port
    }
    puts "input port buffers added: [llength $changed]"
    return $changed
}

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# Runs global_route and keeps its closing lines: overflow and the tightest
# gcells, which the summary file collects.
proc flow_global_route {summary args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]
    set out [open $summary w]
    foreach line [split $log \n] {
        if {[regexp {GRT-9038|GRT-9011|GRT-0018|GRT-0119|GRT-0116} $line]} { puts $out $line }
    }
    puts $out [format "%-10s %s" "failed" $failed]
    close $out
    if {$failed} { error $message }
}

proc flow_report_wires {file} {
    utl::teeStringBegin
    report_wire_length -summary
    set text [utl::teeStringEnd]
    set out [open $file w]
    puts $out $text
    close $out
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# A level with no diode cell is repaired with metal bridges alone. Returns
# the violations left.
proc flow_repair_antennas {report} {
    set violations [check_antennas -report_file $report]
    puts "antenna violations: $violations"
    if {$violations == 0} { return 0 }
    if {[info exists ::antenna_diode] && $::antenna_diode ne ""} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    } else {
        repair_antennas -jumper_only -ratio_margin $::antenna_margin
    }
    set violations [check_antennas -report_file $report]
    puts "antenna violations after repair: $violations"
    return $violations
}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# The router's own checker over the whole block. Returns the marker count
# and writes a count by rule beside the report.
proc flow_check_drc {report} {
    drt::check_drc -output_file $report
    set counts {}
    set total 0
    set in [open $report r]
    while {[gets $in line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
            dict incr counts [string trim $rule]
            incr total
        }
    }
    close $in
    set out [open [file rootname $report]_count.txt w]
    dict for {rule count} $counts { puts $out [format "%-40s %6d" $rule $count] }
    puts $out [format "%-40s %6d" total $total]
    close $out
    puts "router markers: $total"
    return $total
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it runs only after the stage is
# saved.
proc flow_extracted_timing {prefix} {
    extract_parasitics -for_timing -ext_model_file $::flow_platform/rcx_patterns.rules
    flow_report_timing $prefix
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# Stops at a row site that no cell covers, since the rules need every row
# filled. Cells are matched to rows by their lower edge.
proc flow_check_empty_sites {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set covered {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        dict incr covered [$box yMin] [$box dx]
    }
    set empty 0
    dict for {y pieces} $rows {
        set free 0
        foreach piece $pieces {
            lassign $piece x1 x2 site
            incr free [expr {($x2 - $x1) / $site}]
        }
        set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
        incr empty [expr {$free - $used / [lindex $pieces 0 2]}]
    }
    if {$empty > 0} { error "flow: $empty row sites are left empty" }
    puts "every row site is covered"
}
