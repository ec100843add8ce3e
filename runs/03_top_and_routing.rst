.. ===========================================================================
.. 03_top_and_routing.rst  Top placement, scan budgets, first routed bank
.. ===========================================================================

==============================================
Run 7 to 10: Top Placement and First Routing
==============================================

1 Top placement
===============

The top was placed on the bank's abstract and SS, TT and FF timing views on
the 558 um x 279 um die. Placed worst setup slack at SS was -12.2 ps and
after legalization -32.3 ps, all on scan outputs::

   scan_out[2] -12.2 ps: bank 0's scan output 284 ps after the edge,
   then buffers to the south pin

Both levels kept half the period outside the bank's scan pins, which left
nothing for the top's wire from a bank to the south edge. The bank's scan
input and output budgets were raised to 700 ps outside (run 9), and the bank
then met its scan outputs with 29 ps to spare. The top has not been placed
again since.

The next worst top path ran from the east band's credit counter into the
merge pop, +1 ps to -63 ps by seed. The spine now keeps its own count of
spare credits, and only the one-bit returned credit crosses the die. The
testbench gave the same results before and after. The top has not been
placed again with this change either.

2 First routed bank
===================

The bank was routed after its clock tree with no global-route overflow. The
figures are listed below.

.. table:: Bank before and after routing

   =========================== ============= ===============
   Figure                      Clock tree    Routed (final)
   =========================== ============= ===============
   Worst setup slack at SS     +41.1 ps      +13.5 ps
   Worst hold slack at FF      +3.8 ps       +1.4 ps
   Standard cells              21,630        22,246
   Utilization                 52.8%         53.1%
   Router markers              n/a           222
   Antenna violations          n/a           0
   =========================== ============= ===============

The markers are all metal spacing. The sign-off command's layout, decks and
timing checks have not been run on this database, and neither have power and
IR drop.
