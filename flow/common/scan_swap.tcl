# =============================================================================
# scan_swap.tcl  Replace plain flops by their scan twins
# =============================================================================

source flow/common/setup.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findNet [flow_setting FLOW_SCAN_ENABLE scan_enable]]
if {$enable eq "NULL"} { error "scan_swap: no scan enable net" }

# SDFH is the scan twin of DFFHQN in every drive and flavour. It has QN only,
# as DFFHQN has, so D, CLK and QN keep their nets.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} { return "" }
    return SDFH$drive$flavour
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} { lappend kept [$inst getName] [$master getName]; continue }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
}
global_connect
flow_check_supplies

puts "scan_swap: $swapped flops swapped"
set report [open $::flow_reports/scan_swap.txt w]
puts $report "swapped $swapped"
foreach {name master} $kept { puts $report "kept $master $name" }
close $report

flow_hook before_save
flow_save
