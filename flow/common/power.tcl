# =============================================================================
# power.tcl  Workload power and static IR drop of a routed level
# =============================================================================

proc power_setting {name {default "\x00"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "\x00"} { error "power: $name is not set" }
    return $default
}

set block    [power_setting FLOW_BLOCK]
set platform [power_setting FLOW_PLATFORM]
set corner   [power_setting FLOW_CORNER]
set output   [power_setting FLOW_OUTPUT]
set_thread_count [power_setting FLOW_THREADS 4]

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------
# One corner is loaded. Its cell libraries must agree on the VDD voltage,
# which the sources of the drop analysis take.
proc liberty_voltage {path net} {
    set handle [open $path]
    if {[file extension $path] eq ".gz"} { zlib push gunzip $handle }
    set voltage ""
    while {[gets $handle line] >= 0} {
        if {[regexp "voltage_map\\s*\\(\\s*$net\\s*,\\s*(\[0-9.\]+)" $line -> voltage]} break
        if {[regexp {^\s*cell\s*\(} $line]} break
    }
    close $handle
    return $voltage
}

foreach lef [power_setting FLOW_LEFS] { read_lef $lef }
set voltages {}
foreach lib [power_setting FLOW_LIBS] {
    read_liberty $lib
    set voltage [liberty_voltage $lib VDD]
    if {$voltage ne ""} { lappend voltages $voltage }
}
set voltages [lsort -unique -real $voltages]
if {[llength $voltages] != 1} { error "power: the libraries give VDD as '$voltages'" }
set supply [dict create VDD [lindex $voltages 0] VSS 0.0]

set def [power_setting FLOW_DEF]
read_def $def

source $platform/setRC.tcl

# The platform's wire values stop at M7, and the drop analysis refuses a
# supply layer without resistance. M8 and M9 take the resistance per micron
# of a minimum-width wire from the platform's extraction rules, which the
# layout stages read for their estimates.
set rules [power_setting FLOW_RULES]
set handle [open $rules]
set rules_text [read $handle]
close $handle
foreach layer {M8 M9} {
    set number [string range $layer 1 end]
    if {![regexp "Metal $number RESOVER 0\\s+DIST count \\d+ width (\\S+)\\s+\\S+ \\S+ \\S+ (\\S+)" \
              $rules_text -> width resistance]} {
        error "power: no resistance of $layer in $rules"
    }
    set_layer_rc -layer $layer -resistance $resistance
    puts [format "wire resistance %s %s per um at width %s um (extraction rules)" $layer $resistance $width]
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set ::core_period_ps [power_setting FLOW_CORE_PERIOD]
read_sdc [power_setting FLOW_SDC]
set_propagated_clock [all_clocks]

set spef [power_setting FLOW_SPEF]
read_spef $spef

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
# The dump holds the nets of the level's scope alone, so every pin takes the
# activity of its net.
set vcd   [power_setting FLOW_VCD]
set scope [power_setting FLOW_VCD_SCOPE]
puts "== activity annotation"
read_vcd -scope $scope -nets $vcd
report_activity_annotation
puts "== end activity annotation"

puts "== power"
report_power -digits 4
puts "== end power"

# -----------------------------------------------------------------------------
# Macros and blocks
# -----------------------------------------------------------------------------
# Each SRAM adds its estimate from the grade's limits to its Liberty power.
# A hardened block counts with its own measured power, in place of whatever
# its timing view gives.
set estimates {}
set handle [open [power_setting FLOW_LIMITS]]
set limits_text [read $handle]
close $handle
if {[regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits_text -> table]} {
    foreach entry [split $table ","] {
        if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
            error "power: cannot read '$entry' of macro_mw"
        }
        dict set estimates $master $milliwatts
    }
}

set measured {}
foreach entry [power_setting FLOW_BLOCK_POWER ""] {
    lassign [split $entry "="] master record
    set handle [open $record]
    set found [regexp -line {^total_mw (\S+)$} [read $handle] -> milliwatts]
    close $handle
    if {!$found} { error "power: no total_mw in $record" }
    dict set measured $master $milliwatts
}

set scene [sta::cmd_corner]
set design_watts [lindex [sta::design_power $scene] 3]
set out [open $output w]
puts $out "level $block"
puts $out "corner $corner"
puts $out "period_ps $::core_period_ps"
puts $out "def $def"
puts $out "spef $spef"
puts $out "vcd $vcd"
puts $out "scope $scope"
puts $out "supply_v [dict get $supply VDD]"
puts $out [format "design_mw %.4f" [expr {$design_watts * 1e3}]]

set macro_watts 0.0
set level_watts 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set liberty_watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    set macro_watts [expr {$macro_watts + $liberty_watts}]
    if {[dict exists $estimates $master]} {
        set added [expr {[dict get $estimates $master] * 1e-3}]
        set watts [expr {$liberty_watts + $added}]
        puts $out [format "macro %s %s %.4f %.4f" $name $master [expr {$liberty_watts * 1e3}] [expr {$added * 1e3}]]
    } elseif {[dict exists $measured $master]} {
        set watts [expr {[dict get $measured $master] * 1e-3}]
        puts $out [format "block %s %s %.4f %.4f" $name $master [expr {$liberty_watts * 1e3}] [expr {$watts * 1e3}]]
    } else {
        error "power: no estimate or measure for $name ($master)"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set level_watts [expr {$level_watts + $watts}]
}
set cells_watts [expr {$design_watts - $macro_watts}]
set level_watts [expr {$level_watts + $cells_watts}]
puts $out [format "cells_mw %.4f" [expr {$cells_watts * 1e3}]]
puts $out [format "total_mw %.4f" [expr {$level_watts * 1e3}]]

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# The sign-off configuration lists each rail's feed points as [layer, x, y].
# Each becomes a source as wide as the strap of its net that it lies on. The
# drop analysis feeds a source into the top layer of the net's grid, so the
# points must lie on that layer.
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $boxes
}

proc top_supply_layer {net} {
    set top ""
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
        }
    }
    return [$top getName]
}

set sources_file [power_setting FLOW_SOURCES]
set handle [open $sources_file]
set net ""
set points {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} continue
    if {$net eq ""} continue
    if {[regexp {^\s*\]} $line]} {
        set net ""
    } elseif {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
        dict lappend points $net [list $layer $x $y]
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
        error "power: cannot read '$line' in $sources_file"
    }
}
close $handle

set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach net {VDD VSS} {
    if {![dict exists $points $net]} { error "power: no sources.$net in $sources_file" }
    set source_file [file join [file dirname $output] $net.vsrc]
    set file [open $source_file w]
    set top [top_supply_layer $net]
    set layers {}
    foreach point [dict get $points $net] {
        lassign $point layer x y
        if {$layer ne $top} { error "power: the $net point $layer $x $y is not on $top, the top of the grid" }
        if {![dict exists $layers $layer]} { dict set layers $layer [strap_boxes $net $layer] }
        set width 0
        foreach box [dict get $layers $layer] {
            lassign $box x1 y1 x2 y2
            if {$x * $units >= $x1 && $x * $units <= $x2 && $y * $units >= $y1 && $y * $units <= $y2} {
                set width [expr {max($width, min($x2 - $x1, $y2 - $y1))}]
            }
        }
        if {!$width} { error "power: the $net point $layer $x $y lies on no strap of its net" }
        puts $file [format "%s, %s, %.3f, %s" $x $y [expr {double($width) / $units}] [dict get $supply $net]]
    }
    close $file
    puts $out "sources $net [llength [dict get $points $net]] [dict keys $layers] $source_file"
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
puts "== ir drop"
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [dict get $supply $net]
    analyze_power_grid -net $net -vsrc [file join [file dirname $output] $net.vsrc] \
        -error_file [file join [file dirname $output] $net.errors]
}
puts "== end ir drop"

puts $out "end"
close $out
