# =============================================================================
# place.tcl  Indexer top placement guides
# =============================================================================

set block  [ord::get_db_block]
set width  [flow_microns [[$block getDieArea] dx]]
set height [flow_microns [[$block getDieArea] dy]]

# Bank rows, from the placed banks
set west_edge  Inf
set east_edge  0
set south_top  0
set north_base Inf
foreach inst [flow_macros lookup_bank] {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [flow_microns [$box xMin]])}]
    set east_edge [expr {max($east_edge, [flow_microns [$box xMax]])}]
    if {[$inst getOrient] eq "R0"} {
        set south_top [expr {max($south_top, [flow_microns [$box yMax]])}]
    } else {
        set north_base [expr {min($north_base, [flow_microns [$box yMin]])}]
    }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Each unit is held to the part of the die that the floorplan gives it: the
# event input register and the tag FIFO to the west band, the hit output
# register and the credit counter to the east band. The merge buffers, the
# merge and the register port take the middle 280 um of the spine, because
# the merge's select and the buffers' heads close a loop in one cycle. The
# regions are fences, closed to every cell outside them (ISPD 2014-2015
# placement contest benchmarks, "Design constraint features").
#
# The merge region leaves the rows along the bank edges free, so that the
# buffers at the pins of banks 1, 2, 5 and 6 stand beside the pins rather
# than in the channels, and the repeaters of the event keys to banks 2, 3, 6
# and 7 find a place in the middle of the spine.
set merge_reach 140.0
set pin_strip   2.16
set middle      [expr {$width / 2}]
set regions [dict create \
    west_band [list 0 0 $west_edge $height] \
    east_band [list $east_edge 0 $width $height] \
    merge     [list [expr {$middle - $merge_reach}] [expr {$south_top + $pin_strip}] \
                    [expr {$middle + $merge_reach}] [expr {$north_base - $pin_strip}]]]
set members [dict create \
    west_band {u_event_input.* u_tag_fifo.*} \
    east_band {u_hit_output.*} \
    merge     {merge* u_select.* u_lanes.* u_reg_core.* u_reg_mgmt.* u_core_reset.* u_mgmt_reset.*}]

# Only registers keep their unit's name after synthesis. A gate therefore
# joins the region whose registers alone feed it, else the one whose
# registers alone it feeds, so that a unit's logic is not pushed against the
# edge of its own fence. Other gates belong to no region and go to the free
# rows beside the banks, at the ends of the spine and, for repeaters, in the
# channels and margins.
proc named_region {inst} {
    set name [$inst getName]
    dict for {region patterns} $::members {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $region }
        }
    }
    return ""
}

proc feeding_regions {net} {
    if {[info exists ::feeding($net)]} { return $::feeding($net) }
    set ::feeding($net) {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return {} }
    set region [named_region $inst]
    if {$region ne "" || [$master isSequential]} {
        set found [expr {$region eq "" ? {} : [list $region]}]
    } else {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set found [lsort -unique [concat $found [feeding_regions [$iterm getNet]]]]
        }
    }
    set ::feeding($net) $found
}

proc fed_regions {inst} {
    if {[info exists ::fed($inst)]} { return $::fed($inst) }
    set ::fed($inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set master [$next getMaster]
            if {[$master isBlock]} continue
            set region [named_region $next]
            if {$region ne ""} {
                lappend found $region
            } elseif {![$master isSequential]} {
                set found [concat $found [fed_regions $next]]
            }
        }
    }
    set ::fed($inst) [lsort -unique $found]
}

proc gate_region {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set found [lsort -unique [concat $found [feeding_regions [$iterm getNet]]]]
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    set found [fed_regions $inst]
    if {[llength $found] == 1} { return [lindex $found 0] }
    return ""
}

if {[$block findRegion west_band] eq "NULL"} {
    set groups {}
    dict for {name box} $regions {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}[lmap value $box { flow_dbu $value }]
        dict set groups $name [odb::dbGroup_create $region $name]
    }
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set region [named_region $inst]
        set kind registers
        if {$region eq "" && ![$master isSequential]} {
            set region [gate_region $inst]
            set kind gates
        }
        if {$region eq ""} continue
        [dict get $groups $region] addInst $inst
        dict incr counts "$region $kind"
    }
    dict for {region box} $regions {
        foreach kind {registers gates} {
            if {![dict exists $counts "$region $kind"]} { dict set counts "$region $kind" 0 }
        }
        puts [format "region %-10s %-36s %5d registers %5d gates" $region \
            [lmap value $box { format %.2f $value }] \
            [dict get $counts "$region registers"] [dict get $counts "$region gates"]]
    }
}
