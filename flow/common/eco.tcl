# =============================================================================
# eco.tcl  Timing ECO on the routed database
# =============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/routing.tcl
source flow/$::flow_block/route.tcl

flow_propagated_constraints
extract_parasitics -for_timing -ext_model_file $::flow_platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Hold buffers on setup misses
# -----------------------------------------------------------------------------
# Hold repair at the earlier stages, against port budgets that counted from a
# mean arrival not yet settled, left chains of hold buffers on paths that
# now miss setup at SS. A buffer whose output misses setup is taken out if
# hold at FF keeps the margin after it goes. One buffer goes at a time, so
# that each decision sees the hold slack that the last one left.
set margin  $::eco_hold_margin
set block   [ord::get_db_block]
set removed 0
set touched {}
set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]]

global_route -start_incremental
foreach name $names {
    set inst   [$block findInst $name]
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set pin_in  [get_pins $name/A]
    set pin_out [get_pins $name/Y]
    if {[get_property $pin_out slack_max] >= 0} continue
    set delay [expr {[get_property $pin_out arrival_min] - [get_property $pin_in arrival_min]}]
    if {[get_property $pin_out slack_min] - $delay < $margin} continue
    lappend touched [[$input getNet] getName] [[$output getNet] getName]
    remove_buffers $name
    incr removed
}
puts "eco: $removed hold buffers taken off paths that miss setup"

# Input port buffers
# An input that repair left meeting logic again gets a buffer of its own.
set buffered [flow_buffer_inputs $::port_buffer_cell]
lappend touched {*}$buffered
puts "eco: [llength $buffered] input ports given a buffer"

# Shift-mode hold. The flow's constraints hold scan_mode low, so the paths
# from the scan inputs through their gates, which only shift times, get no
# hold repair before this point (one missed by 11.5 ps at FF). Each such end
# that misses the shift margin gets buffers in front of it. A general hold
# repair under these constraints also padded functional paths and cost 42 ps
# of setup on hit_credit.
if {[info exists ::eco_shift_sdc]} {
    flow_read_sdc $::eco_shift_sdc
    set_propagated_clock [all_clocks]
    set shift_margin [expr {[info exists ::eco_shift_margin] ? $::eco_shift_margin : $margin}]
    set padded 0
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
        set name [get_full_name $pin]
        for {set step 0} {$step < 6 && [get_property [get_pins $name] slack_min] < $shift_margin} {incr step} {
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            lappend touched $net
            insert_buffer -buffer_cell $::port_buffer_cell -load_pins [list $name] \
                -buffer_name scan_hold -net_name scan_hold_net
            incr padded
        }
    }
    puts "eco: $padded buffers on scan input paths for hold in shift"
    flow_propagated_constraints
}

# Slew on nets that the flow holds constant, on the routed wires. The scan
# enable's tree from legalization reached sign-off at up to 354 ps against
# 320 ps once routed.
if {[info exists ::repair_free_ports]} {
    foreach port $::repair_free_ports { unset_case_analysis [get_ports $port] }
    repair_design
    flow_propagated_constraints
}


# Every net that lost a buffer loses its wires and is routed again, and the
# rest keep theirs.
detailed_placement
check_placement -verbose
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::flow_reports/eco_drc.rpt -verbose 1
flow_hook after_detail_route

set markers [flow_check_drc $::flow_reports/eco_check_drc.rpt]
flow_check_supplies

flow_hook before_save
flow_save

flow_extracted_timing $::flow_reports/eco
