# =============================================================================
# checks.tcl  Checks that stop a stage
# =============================================================================

# Reads constraints and stops at any name or exception that matches nothing.
proc flow_read_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "flow: $file names what the design lacks:\n[join $unmatched \n]"
    }
}

# Stops at an untimed endpoint or an unclocked register.
proc flow_check_constrained {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    set out [open $report w]
    puts $out $messages
    close $out
    if {[regexp {(?i)warning} $messages]} { error "flow: constraints leave gaps, see $report" }
}

# Stops at a macro that lies outside the die, off the manufacturing grid or
# on another macro.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { error "flow: macro $name is not placed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "flow: macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "flow: macro $name is off the manufacturing grid" }
        foreach {other x1 y1 x2 y2} $boxes {
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                error "flow: macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Stops at a supply pin of any instance that no net reaches.
proc flow_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "flow: [llength $open] supply pins are unconnected, first [lrange $open 0 4]"
    }
}
