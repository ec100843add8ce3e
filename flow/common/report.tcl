# =============================================================================
# report.tcl  Timing, area and congestion reports of a stage
# =============================================================================

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------
# Utilization counts standard cells with taps, without fill and decap, plus
# macros, over the core area.
proc flow_report_area {file} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set free [expr {$core_area - $macro_area}]

    set out [open $file w]
    puts $out [format "%-28s %10d"    "standard cells"            $cells]
    puts $out [format "%-28s %10.1f"  "cell area um2"             $cell_area]
    puts $out [format "%-28s %10.1f"  "tap area um2"              $tap_area]
    puts $out [format "%-28s %10.1f"  "macro area um2"            $macro_area]
    puts $out [format "%-28s %10.1f"  "core area um2"             $core_area]
    puts $out [format "%-28s %10.1f"  "utilization %"             $utilization]
    puts $out [format "%-28s %10.1f"  "cell density outside macros %" [expr {100.0 * ($cell_area + $tap_area) / $free}]]
    close $out
    return $utilization
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
proc flow_report_timing {prefix} {
    report_checks -path_delay max -scenes ss -group_path_count 1 -format full \
        -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup_worst.txt
    report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 \
        -format end -digits 1 > ${prefix}_setup_ends.txt
    report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format full -digits 1 > ${prefix}_setup_paths.txt
    report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > ${prefix}_hold_ends.txt

    set out [open ${prefix}_summary.txt w]
    foreach scene {ss ff} {
        puts $out [format "%-4s worst setup %8.1f ps  hold %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts $out [format "tns setup %.1f ps" [total_negative_slack -max]]
    close $out
    puts [format "setup wns %.1f ps at ss" [worst_slack -max -scene ss]]
}
