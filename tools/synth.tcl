# =============================================================================
# synth.tcl  Synthesis of one level by gatesyn
# =============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the macros' views come last.
foreach lib [setting SYNTH_CELL_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS none] { if {$lib ne "none"} { read_liberty $lib } }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# Scan replacement needs a twin for every flop, and DFFHQx4 has none.
set_dont_use [setting SYNTH_DONT_USE]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set sources {}
foreach path [setting SYNTH_RTL] { lappend sources $path }
set boxes [setting SYNTH_BLACKBOXES none]
if {$boxes eq "none"} {
    read_rtl -top $top {*}$sources
} else {
    read_rtl -top $top {*}[concat {*}[lmap box $boxes { list -blackbox $box }]] {*}$sources
}

# Registers keep their names and stay even where equal or constant, so that
# the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::core_period_ps [setting SYNTH_CORE_PERIOD]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]
synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

write_netlist $netlist
report_results             > $reports/results.txt
report_cell_usage          > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20  > $reports/paths.txt
write_register_record $reports/registers.tsv
