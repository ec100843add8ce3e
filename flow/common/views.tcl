# =============================================================================
# views.tcl  Abstract and timing view of a hardened block
# =============================================================================

source flow/common/setup.tcl

set output [flow_setting FLOW_OUTPUT]
set block  [flow_setting FLOW_BLOCK]

if {[file extension $output] eq ".lef"} {

    # Abstract
    # Every routing layer of the block is closed over its whole outline, so
    # the top routes across it only above M5.
    write_abstract_lef -bloat_occupied_layers $output

} else {

    # Timing model
    # The view carries the block's clock insertion delay, so the tree is
    # propagated. Exactly one corner is loaded in this session, because with
    # several the fast view takes the slow corner's clock-to-output delays.
    if {[llength $::flow_corners] != 1} { error "views: load one corner, not $::flow_corners" }
    set corner [lindex $::flow_corners 0]

    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    flow_constraints

    # Extracted parasitics where the stage has them, else placement's
    set spef [file rootname [flow_setting FLOW_INPUT]].spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    } else {
        estimate_parasitics -placement
    }

    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    write_timing_model -corner $corner -library_name ${block}_[string toupper $corner] \
        -cell_name $block $output
}
