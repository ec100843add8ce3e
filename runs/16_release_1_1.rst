.. ===========================================================================
.. 16_release_1_1.rst  Area recovery and the top's clock in release 1.1
.. ===========================================================================

=====================================================================
Runs 38 to 50: Area Recovery and the Top's Clock in Release 1.1
=====================================================================

The record of release 1.0 (runs 36 and 37) found the causes of the cells
that the flow added. The runs below put the fixes in one at a time and were
judged at global route or on the final layout of the flow. Runs 47, 49 and 50
are sign-off runs; runs 51 to 54 are the sign-off of the release, from a
clean checkout (section 6).

1 Noise cures and estimates
===========================

Run 38 turned off the router's noise cures. The global-route repair of the
top then inserted 445 buffers in place of 6,622, but hold repair added 5,948
hold cells, 2,100 more than before, since the cures' buffers had padded the
same paths. At global route the top held 25,924 placed cells.

A trace of one bank output into a merge slot on the routed 1.0 top gave the
cause of both the hold cells and the clock skew. With the estimates that the
flow used, the global route put the capturing register's clock at 402.9 ps
at FF and the bank's pin at 216.6 ps. Extraction of the same wires gave
340.0 and 194.3 ps. The estimates took the platform's layer values alone;
with the extraction rules read first, the same global-route estimate gave
338.6 and 195.8 ps, and the placement estimate 332.3 and 191.9 ps. Run 39
reads the rules in every stage and drops the levels' own wire values.

2 Hold repair
=============

Run 40 (bank) and run 41 (top) let hold repair use the kit's RVT delay cells,
which give two to three times the delay of a BUFx2 for 1.4 times its area,
and took the bank's global-route hold margin from 15 to 8 ps and the routed
margin from 5 to 7 ps. The bank's hold cells fell from 2,457 to 1,310, its
standard cells from 4,410.2 to 4,252.2 um2, and its utilization from 52.6%
to 51.6%.

At the top, hold repair on global routes still padded 950 ends with 4,303
cells, all bank outputs into merge slots, which met hold by 79 ps once the
stage was done. Setup repair in the same incremental round had changed
clock nets whose estimate still followed the old routes. Run 42 repairs
hold on routes made after setup repair. The trace of a scan crossing showed
the second class: chains in nearest order changed from one merge slot's
clock gate to the next at most flops, and one crossing met a branch 32 ps
later. In run 42 the chains take each gate's flops together.

.. table:: Hold cells of the top

   ====================== ===== ===== ===== ===== =====
   Run                    37    38    41    42    48
   ====================== ===== ===== ===== ===== =====
   Hold cells             8,643 9,587 6,466 2,090 1,957
   Placed cells           32,281 25,924 23,823 20,090 20,195
   ====================== ===== ===== ===== ===== =====

Run 38's count is at global route.

3 Bank density
==============

Run 43 placed the bank at a density target of 0.45 in place of 0.60, to
spread its logic into the empty north-west and north-east corners. The
global routes grew from 290,036 to 342,100 um, and the bank needed
4,314.3 um2 of cells against 4,252.2, 2,051 hold cells against 1,310, and
1,233 SLVT cells against 135 before the threshold swap, with 14.7 ps of setup slack on the routed wires
against 57.2 ps. The corners are empty because the logic is drawn to the
pins on the north edge and to the SRAMs' pins, not because of the target,
which stays at 0.60.

4 Threshold flavours
====================

After routing, each SLVT cell with slack goes back to RVT or LVT. The first
version (run 42) judged a cell by its output pins alone, and a flop that
went to RVT had a longer setup time on its data pin: the bank's setup fell
from 57.2 to 7.9 ps. From run 44 its data pins are judged too. Clock gates and tree
cells keep their flavour. In run 49 the top's swap still took cells of the
scan enable's tree, which case analysis leaves untimed, and sign-off read
ten flop pins at 325.5 ps of slew against 320 ps::

   fail slew/func/SS: 10 pins over; worst merge[2].u_buffer.slot[4].id_q[24]$_DFF_P_/SE 0.3255 ns (at most 0.32)

A slew margin on the ECO stage's repair did not move them, since the swap
came after it. Cells on no timed path now keep their flavour (run 50).

5 Clock of the top
==================

With the estimates from the rules, run 44's routed top had 36.2 ps of
register skew at SS, against 90.8 ps in release 1.0, but 70.0 ps at FF on
the placement estimate, above the tree builder's 63 ps. The spine's
branches are mostly wire and the bands' and banks' mostly buffers, and
buffer delay changes more between the corners than wire delay does.

Run 45 gave every clock net twice the width and spacing on M4 to M7, which
was to make the spine's trunks less wire-bound. The routed skew rose to
67.2 ps at SS and 77.6 ps at FF, so the rule was taken out. Run 48 balances
each group on the mean of its SS arrival and its FF arrival scaled by the
ratio of the mean arrivals (1.82), with the bank counted at the insertion
of each corner's view.

.. table:: Register skew of the top in ps (clock report)

   ====================== ======= ======= ======= ======= =======
   Layout                 Run 37  Run 44  Run 45  Run 48  limit
   ====================== ======= ======= ======= ======= =======
   placement, SS          17.7    43.9    79.2    35.7    63.0
   placement, FF          47.2    70.0    95.1    56.0    63.0
   routed, SS             90.8    36.2    67.2    52.6    63.0
   routed, TT             64.7    37.2    71.7    33.1    63.0
   routed, FF             52.0    50.6    77.6    40.6    63.0
   ====================== ======= ======= ======= ======= =======

6 Setup at sign-off
===================

Run 46 swapped flavours down to 15 ps of setup at the top. Its partial
sign-off (``--only slack,electrical,clocks``) missed setup by 6.9 ps on the
lookup credit of bank 7 into the west band's credit counter, a path the
flow read at +16.5 ps. Sign-off read each cell of that 500 um path slightly
slower, 25.8 ps over the data path. Inputs now get their buffers before
global routing (44 had been added on the routed wires, costing the hit
credit 5 ps), repair on the routed wires keeps 6 ps of hold in place of
7 ps at both levels (run 46), and the top's swap keeps 30 ps (run 49). The partial sign-off
of run 50 passed slack (+17.0 ps setup, +9.6 ps hold), electrical and
clocks.

Run 47 signed off the bank of run 40 with its flavours swapped::

   figures: ... cell_area_um2=4252.2 ... power_mw=39.275 period_ns=0.889
            setup_slack_ns=0.030467 hold_slack_ns=0.0069
   SIGNOFF PASS lookup_bank: 28 passed

7 Not done
==========

- Repeaters at a planned spacing were not tried. Specification section 9.2
  gives the spacing (169 um on M6), and the record of release 1.0 shows that
  the repeaters on the spine's nets are set by their loads and timing, about
  five to a net of 100 to 200 um, rather than by length.
- The bank's chains stay in strip order. Its scan inputs hold about 700 of
  its 1,310 hold cells, and the gated order was tried at the top alone.

8 Sign-off of the release
=========================

One ``make signoff SIGNOFF_JOBS=8`` from a clean checkout, with the lock
beside it, built both levels of both revisions and signed them off in 128
minutes (runs 51 to 54). It started at commit 8411e69. The partial run of
the ECO top had shown that the command refuses a ``[frozen]`` start equal to
the final layout::

   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself

Commit be7b837 therefore freezes the ECO top on the base top's netlist and
compares its layout byte for byte (``make eco-top-unchanged``), and it was
pulled into the checkout while the base top was being signed off. The ECO
top and the measures ran on it; no layout script or source differs. The
verdicts::

   lookup_bank         SIGNOFF PASS lookup_bank: 28 passed
   range_indexer       SIGNOFF PASS range_indexer: 29 passed
   lookup_bank_eco     SIGNOFF PASS lookup_bank_eco: 29 passed
   range_indexer_eco   SIGNOFF PASS range_indexer_eco: 30 passed
   lookup_bank-figures, range_indexer-figures, both scan flushes, both
   clock reports, flat-timing, tb-xcheck, eco-measures: PASS

.. table:: Release 1.0 against release 1.1

   ================================ ================== ==================
   Figure                           1.0 (runs 31, 34)  1.1 (runs 51, 52)
   ================================ ================== ==================
   Bank utilization                 52.6%              51.6%
   Bank placed cells                22,962             21,664
   Top placed cells                 32,281             20,195
   Top hold cells                   8,643              1,957
   Top routed register skew, SS     90.8 ps            52.6 ps
   Setup, bank and top              +66.9, +5.2 ps     +30.5, +17.0 ps
   Hold, bank and top               +9.0, +6.3 ps      +6.9, +9.6 ps
   Flat timing inside, setup, hold  +11.0, +5.3 ps     +19.8, +8.4 ps
   SLVT share, bank and top         0.8%, 8.5%         0.4%, 2.1%
   Power, bank and top              39.47, 318.15 mW   39.28, 316.62 mW
   Top's own cells                  2.420 mW           2.424 mW
   ================================ ================== ==================

The ECO stage ran again on the new bank: 30 cells added, 0 moved and 6
removed, against the limit of 300. The hand-off views of all four levels
passed ``make handoff-check``. The top's own cells, the top's power less
eight banks, draw 0.004 mW more than in release 1.0; the two-corner balance
uses 862 balance buffers against 634.
