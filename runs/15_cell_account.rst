.. ===========================================================================
.. 15_cell_account.rst  Cells that the flow added in release 1.0
.. ===========================================================================

=======================================================
Runs 36 and 37: Cells That the Flow Added in Release 1.0
=======================================================

Release 1.0 (commit b6280d2) was built again from a clean checkout on a new
machine. Both levels came out of it with the cell counts of runs 31 and 34
exactly (22,962 and 32,281 placed cells) and with the same top register
skew (90.8 ps at SS), so the tables below describe the signed-off layouts.
They come from ``make LEVEL-cells`` (``scripts/cell_account.py``), which
counts each final cell at the first stage whose DEF holds its name and
takes its kind from the name that the repair, tree and tap commands give.
The hold paths come from ``make LEVEL-hold-paths``
(``flow/common/hold_paths.tcl``) on the final database with its extracted
parasitics, FF alone loaded, and the repeated nets from
``scripts/repeater_nets.py`` on the final DEF.

1 Cells by stage and kind
=========================

The placed cells of each level, without taps and fill, are listed by the
stage that added them.

.. table:: Placed cells of release 1.0 by stage and kind

   ============= ========================= ======== ========= ========= =========
   Stage         Kind                      Bank     Bank um2  Top       Top um2
   ============= ========================= ======== ========= ========= =========
   synthesis     logic and ties            18,060   3,903.8   11,647    2,547.5
   scan          port gates                0        0.0       6         0.5
   placement     repeaters (timing-driven) 1,423    161.2     3,325     277.3
   legalization  slew repair, ties         33       1.8       102       8.7
   clock tree    tree cells                389      94.9      489       92.4
   clock tree    leaf balance              0        0.0       634       71.0
   clock tree    hold cells                875      72.5      4,724     418.8
   clock tree    setup repair              597      59.7      303       25.5
   global route  hold cells                1,582    115.9     3,834     310.8
   global route  slew and noise repair     0        0.0       6,897     555.6
   global route  setup repair, ports       3        0.3       177       17.9
   routing, ECO  hold, port, slew cells    0        0.0       143       11.6
   all                                     22,962   4,410.2   32,281    4,337.6
   ============= ========================= ======== ========= ========= =========

Of the synthesized cells, 18,060 and 11,647 remain placed, so the flow
added 4,902 cells to the bank and 20,634 to the top. Three kinds make up
91% of the top's share: 8,643 hold cells, 6,897 slew and noise buffers at
global routing and 3,325 repeaters of timing-driven placement. In the bank,
hold cells are 2,457 of the 4,902.

2 Slew and noise repair
=======================

The global-route repair of the top reported::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-9972] Found 4763 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6622 buffers in 6161 nets.

The router's repair buffers every net into or over a hardened block against
switching neighbours. No limit of the specification asks for that, and the
sign-off command times no crosstalk. Only 17 nets broke a slew or load
limit.

3 Hold cells
============

Each tree of hold cells was followed from its head to the pins that it
pads. The classes with the most cells are listed below, with the mean clock
arrival at FF at the launching and capturing pins and the mean hold slack
that is left.

.. table:: Hold cells of release 1.0 by path class

   ============= ============================= ====== ====== ========= ======== ========
   Level         Path                          Ends   Cells  Launch ps Capture  Slack ps
   ============= ============================= ====== ====== ========= ======== ========
   bank          hit FIFO to hit FIFO, SI      651    651    132.0     134.1    26.0
   bank          port ``lookup_key`` to D      192    617    port      130.2    16.5
   bank          tree tables to tree tables SI 578    578    130.5     131.8    27.7
   bank          register bus to SRAM data     176    317    131.1     143.3    49.1
   top           merge to merge, SI            2,754  5,084  342.4     342.8    32.0
   top           bank outputs to merge slots   725    3,585  235.6     342.6    108.1
   top           port ``ev_attr`` to D         253    1,249  port      327.3    24.7
   top           tag FIFO to tag FIFO, SI      352    362    327.6     327.8    25.0
   ============= ============================= ====== ====== ========= ======== ========

A bank output launches at the bank's clock pin (launch column) plus the
bank's own insertion delay, 105 to 145 ps at FF. The slot registers of the
merge capture 108 ps later than hold needs, behind five cells each. A trace
of one such path shows why. The global-route estimate of the routed top put
the capturing register's clock at 402.9 ps and the bank's pin at 216.6 ps,
where extraction of the same wires gives 340.0 and 194.3 ps. The flow's
estimates took the platform's layer values alone, which overstate the
wires of the spine's tree, so hold repair padded paths by the difference,
and the leaves were balanced on arrivals that routing did not keep. With
the extraction rules read before estimating, the same global-route
estimate gives 338.6 and 195.8 ps.

At the scan inputs the launching and capturing clocks are within 2 ps on
average, but single crossings are not. The top's chains run in nearest
order through the bit-sliced merge slots, whose registers sit behind one
clock gate for each slot, so a chain changes gate at most flops. A traced
crossing from slot 3 to slot 4 of merge 3 had the capturing branch 32 ps
behind the launching one. The bank's scan inputs met hold by 10 to 14 ps
unpadded and took one cell each under its 15 ps margin.

4 Repeated nets
===============

Timing-driven placement and repair split 2,690 nets of the top with 10,076
repeaters. The groups with the most repeaters are listed by the unit that
drives the net. Fanout counts every end of the tree, hold cells included.

.. table:: Repeated nets of the release 1.0 top

   ========================== ===== ========= ======== ======== =======================
   Driver                     Nets  Repeaters Span um  Fanout   Routed layers
   ========================== ===== ========= ======== ======== =======================
   bank outputs               662   3,255     198.2    55.4     M2 27%, M4 24%, M6 25%
   merge buffers              94    461       111.9    129.4    M4 30%, M6 29%
   merge lanes                128   168       34.2     17.1     M2 32%, M4 28%
   merge select               50    95        70.0     29.9     M4 37%, M6 36%
   event keys                 28    34        53.4     10.0     M5 37%, M6 19%
   register core              9     28        92.0     39.7     M2 28%, M4 24%
   ========================== ===== ========= ======== ======== =======================

The bank outputs and the merge buffers' heads carry the most. About a
fifth of the top's repeated nets are single synthesized nets of up to 800
loads across the die (scan enable and the resets).

5 What follows
==============

The fixes of release 1.1 follow from these causes:

- Estimates read the extraction rules at every stage, so that placement
  and global routes foretell the extracted wires.
- The noise cures of the router's repair are off, and slew, capacitance and
  fanout limits are repaired as before.
- Hold repair on global routes runs on routes made after setup repair,
  with a margin taken from the difference between the flow's extraction and
  sign-off's, and it may use the kit's delay cells.
- The top's chains take the flops of one clock gate together.
- SLVT cells with slack go back to RVT or LVT on the routed wires.
