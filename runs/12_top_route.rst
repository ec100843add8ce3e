.. ===========================================================================
.. 12_top_route.rst  Top from placement to a routed layout
.. ===========================================================================

=====================================
Runs 12 to 16: Routing the Top Level
=====================================

1 Setup
=======

The top was taken from synthesis through global and detailed routing on the
558 um x 279 um die, with the banks as abstracts and their SS, TT and FF
views written from the routed bank of run 11. Every stage ran with 8
threads, routing with 6. Each run below changed what the one before it
showed, and each was judged at global route before detailed routing.

2 Run 12: first global route
============================

Placement put the last repeater of the event key to bank 7 back in the west
band beside its driver, which left 430 um of wire undriven and -208.9 ps at
legal placement::

   rebuffer2955/Y (BUFx6f_ASAP7_75t_R)  90.3 fF  171.4 ps
   bank[7].u_bank/lookup_key[12]        slew 714.3 ps  229.4 ps   -208.9 ps

The timing-driven placer had given the repeater the region of its driver.
The layout hook that takes such buffers out of a region now also frees one
whose loads are all outside its own region, blocks included. Global routing
then stopped on the middle of the spine::

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can
   fill, up to 152% near (279.3, 125.4) um.
   [WARNING GRT-1285] 3374 nets must cross the edge of the area from
   (273.0, 129.4) to (315.2, 149.3) um, but ... the router counts 3170 tracks
   [ERROR GRT-0232] Routing congestion too high.

The congestion map put 96% of the congested gcells between x = 225 and
350 um, in the spine and in the M6 rows over the banks beside it. That is
the merge's lane multiplexers, which draw the 32 ID words of the banks into
one place, a narrow placeable area between blocks of the kind that the ISPD
2014-2015 placement contest benchmarks list among the constraints that
impact routability ("Motivation"). Placement now runs routability-driven at
the top, and M6 and M7, which carry no pins above the banks, keep a 5%
reserve instead of 15%.

3 Run 13: routability-driven placement
======================================

Global routing finished with no edge short of tracks after 27 rounds, its
tightest area at 115% of what detailed routing can fill. The detours cost
setup: -6.1 ps after the clock tree became -134.0 ps on global routes, on
the loop from the returned hit credit in the east band through the select
to the merge buffers' heads. Detailed routing and its repair rounds
reached -74.4 ps and 13.2 ps of hold missed at FF, and left 20 markers, 17
of them M7 shorts between hit pins at the east edge::

   6 at ( 557.82 132.47 ) - ( 557.93 133.35 ): more nets than tracks

The 151 hit pins stood on every second M6 track of 23 um of the edge. Pins
now stand four tracks apart.

4 Runs 14 and 15: spaced pins
=============================

With spaced pins, global routing read -67.0 ps and the repair rounds after
detailed routing met setup (+5.9 ps) and hold (+5.2 ps at FF). Four M7
shorts stayed at the east edge, at y = 121, 132, 141 and 151 um, so
extraction refused the layout. Run 15 closed M7 within 1 um of the edges,
and the router then left 97 markers on M4 to M6 at the same heights, against
VDD and VSS. The heights are those of the M8 straps, and the top's last M5
strap stood at x = 557.7 um, so every crossing put a via stack from M5 to M8
onto the hit pins' tracks. The M5 straps now start 3 um in, so that the last
one stands 4.2 um from the east edge, and the M7 blockage was taken out.

5 Figures
=========

The runs are compared below. Setup is at SS and hold at FF, from the flow's
reports.

.. table:: Top runs 12 to 15

   ======================== ========= ========= ========= =========
   Figure                   Run 12    Run 13    Run 14    Run 15
   ======================== ========= ========= ========= =========
   Setup, placement         -17.5     -50.0     -139.5    -139.5
   Setup, legal placement   -208.9    -79.2     -154.1    -154.1
   Setup, clock tree        -212.1    -6.1      -7.1      -7.1
   Setup, global route      stopped   -134.0    -67.0     -67.0
   Hold at FF, global route stopped   -32.3     -7.4      -7.4
   Setup, detailed route    n/a       -74.4     +5.9      +5.8
   Hold at FF, routed       n/a       -13.2     +5.2      n/a
   Router markers           n/a       20        4         97
   ======================== ========= ========= ========= =========

6 Not checked
=============

None of these layouts reached extraction, so no sign-off run was made on
them. The clock tree's register skew at the top was 82 ps at SS after the
tree and 105 ps on the routed layout, with the banks' registers clocked
50 to 60 ps ahead of the top's at TT; the tree builder's bound of 30 ps was
not met.
