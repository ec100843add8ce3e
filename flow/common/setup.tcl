# =============================================================================
# setup.tcl  Libraries, design and constraints of one stage
# =============================================================================

# Settings come as FLOW_* environment variables from flow/flow.mk.
proc flow_setting {name {default "\x00"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "\x00"} { error "flow: $name is not set" }
    return $default
}

proc flow_hook {name} {
    if {[info procs ::hook::$name] ne ""} { ::hook::$name }
}

proc flow_microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc flow_dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Macro instances of a master, sorted by name.
proc flow_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# Pin shapes of a macro's terminals in block coordinates, as {x1 y1 x2 y2}.
proc flow_macro_pin_box {inst patterns} {
    set box {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set wanted 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted 1 } }
        if {!$wanted} continue
        set rect [$iterm getBBox]
        set next [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$box eq ""} { set box $next; continue }
        set box [list [expr {min([lindex $box 0], [lindex $next 0])}] [expr {min([lindex $box 1], [lindex $next 1])}] \
                      [expr {max([lindex $box 2], [lindex $next 2])}] [expr {max([lindex $box 3], [lindex $next 3])}]]
    }
    lmap value $box { flow_microns $value }
}

# Density limits guide global placement only. The legalizer counts fixed
# taps under them as misplaced, so they are lifted once the cells are spread.
proc flow_lift_density_limits {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
    }
}

set ::flow_block    [flow_setting FLOW_BLOCK]
set ::flow_platform [flow_setting FLOW_PLATFORM]
set ::flow_reports  [flow_setting FLOW_REPORTS]
file mkdir $::flow_reports

set_thread_count [flow_setting FLOW_THREADS 8]

if {[flow_setting FLOW_HOOKS ""] ne ""} { source [flow_setting FLOW_HOOKS] }

# -----------------------------------------------------------------------------
# Physical libraries
# -----------------------------------------------------------------------------
foreach lef [flow_setting FLOW_LEFS] { read_lef $lef }

# -----------------------------------------------------------------------------
# Timing libraries
# -----------------------------------------------------------------------------
# Setup is judged at SS and hold at both corners. The SRAM views are typical
# only and serve every corner, while a hardened block has a view per corner.
# A block's own timing views are written with one corner loaded.
set ::flow_corners [flow_setting FLOW_CORNERS "ss ff"]
define_corners {*}$::flow_corners
foreach corner $::flow_corners {
    set name [string toupper $corner]
    foreach lib [flow_setting FLOW_LIBS_$name] { read_liberty -corner $corner $lib }
    foreach lib [flow_setting FLOW_MACRO_LIBS ""] { read_liberty -corner $corner $lib }
    foreach lib [flow_setting FLOW_BLOCK_LIBS_$name ""] { read_liberty -corner $corner $lib }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set input [flow_setting FLOW_INPUT]
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design $::flow_block
}

source $::flow_platform/setRC.tcl
set_dont_use [flow_setting FLOW_DONT_USE]
flow_hook after_read

# Hold cells
# The RVT delay cells give two to three times the delay of a BUFx2 for 1.4
# times its area, so hold repair may use them. The bar on small drives keeps
# them out of every other repair.
set ::flow_hold_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_R}]
proc flow_repair_hold {args} {
    if {[llength $::flow_hold_cells]} { unset_dont_use $::flow_hold_cells }
    repair_timing -hold {*}$args
    if {[llength $::flow_hold_cells]} { set_dont_use $::flow_hold_cells }
}

source flow/$::flow_block/setup.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The functional constraints hold the test inputs by case analysis. The flow
# frees them again, so that the scan paths get hold repair in the same run;
# sign-off times each mode with its own constraints.
source flow/common/checks.tcl
set ::core_period_ps [flow_setting FLOW_CORE_PERIOD]
proc flow_constraints {} {
    flow_read_sdc [flow_setting FLOW_SDC]
    foreach port $::test_ports { unset_case_analysis [get_ports $port] }
}
flow_constraints

# -----------------------------------------------------------------------------
# Saving a stage
# -----------------------------------------------------------------------------
# The database goes last, so that a stage cut short leaves none.
proc flow_save {} {
    set output [flow_setting FLOW_OUTPUT]
    write_def     [file rootname $output].def
    write_verilog [file rootname $output].v
    write_db      $output.tmp
    file rename -force $output.tmp $output
}
