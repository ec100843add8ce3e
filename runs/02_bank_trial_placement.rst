.. ===========================================================================
.. 02_bank_trial_placement.rst  Bank placed on the 126 um trial square
.. ===========================================================================

=====================================
Run 4 to 6: Bank Trial Placement
=====================================

1 Setup
=======

The bank was floorplanned on the 126 um trial square with the macros of the
plan's table, pins on the north edge, the supply grid up to M5, scan flops
swapped after the floorplan and four chains stitched by location after a
first global placement. Timing-driven global placement used the SS and FF
corners with scan flops, clock gates, 5% OCV, the SRAMs' 10% derate and the
27 ps setup uncertainty in. Each stage ran with 8 threads.

2 Results
=========

The placed and clock-tree figures are listed below.

.. table:: Bank layout figures

   ========================== ============= ============= ==============
   Figure                     Run 4 (FIFO   Run 5 (FIFO   Run 6 (FIFO 32,
                              16, placed)   32, placed)   clock tree)
   ========================== ============= ============= ==============
   Worst setup slack at SS    +57.9 ps      +68.1 ps      +41.1 ps
   Total negative slack       0             0             0
   Worst hold slack at FF     n/a           -10.1 ps      +3.8 ps
   Standard cells             n/a           20,548        21,630
   Utilization                47.1%         51.8%         52.8%
   Global-route overflow      0             0             n/a
   ========================== ============= ============= ==============

The worst placed path of run 5 runs from the input queue's read slot to the
root slot register (edge 2): a 6:1 head read, seven comparators and the
population count in 16 gates, 762.6 ps of arrival against 830.6 ps required.
The second-level 8:1 read and compare (edge 3) is the next. The worst spot of
the trial global route of run 4 was 105% at the mouth of channel C1 beside
list SRAM level 1, with no overflow, so no channel blockage was set.

3 Outcome
=========

The bank meets the trial-netlist target (worst setup slack no worse than
-45 ps) with 68 ps to spare, and the RTL needs no change for timing now.
Utilization after the clock tree is already 52.8% at 126 um before routing
growth, so the outline at RTL freeze will likely be a little larger than the
trial side. Routing, extraction and sign-off timing have not been run.
