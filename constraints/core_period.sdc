# =============================================================================
# core_period.sdc  Core clock period of the speed grade, in ps
# =============================================================================

# The 1.125 GHz grade runs at 889 ps. Another grade sets ::core_period_ps
# before the constraints are read (the 1.25 GHz grade: 800), and every core
# budget of the mode files follows from it:
#   event link    40% of the period outside the top
#   hit link      65% of the period outside the top, and outside a bank
#   scan ends     50% of the period in functional mode
#   core reset    one period
if {![info exists ::core_period_ps]} { set ::core_period_ps 889 }
set ::core_event_budget_ps [expr {round(0.40 * $::core_period_ps)}]
set ::core_link_budget_ps  [expr {round(0.65 * $::core_period_ps)}]
set ::core_half_period_ps  [expr {round(0.50 * $::core_period_ps)}]
