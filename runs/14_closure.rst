.. ===========================================================================
.. 14_closure.rst  Closure at the frozen outlines
.. ===========================================================================

=============================================
Runs 19 to 35: Closure at the Frozen Outlines
=============================================

1 Outline and bank
==================

Run 19 laid the bank out at its frozen side of 126.63 um. It routed with no
marker, but the top built on it (runs 20 and 21) left 4,095 and 3,307 router
markers, 788 of them shorts on M5 at the pins of the mirrored north banks::

   violation type: Short
       srcs: net:_05448_ inst:bank\[4\].u_bank
       bbox = (43.5840, 149.6210) - (43.6080, 149.7140) on Layer M5

At 469 rows the bank's top rail lay on the die edge, and the M5 straps that
reach down to it ended 23 nm outside the die, so the bank's abstract blocked
M5 beyond its edge. The rows now stop one row short of the top edge as they
start one row above the bottom (run 22). Later, 13 shorts remained where the
top's vias overhung the 84 nm pins by 9 nm, and the pins are now 0.27 um
long (run 29).

Run 23, the bank's first sign-off at the new side, passed every check but
one::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 67.63 ps (at most 60), u_sram_ports.list_data_fresh[2]$_DFF_P_/CLK

List SRAM 1 hung on a leaf 37 um from its driver. Each SRAM clock pin now has
a buffer of its own beside the leaf driver (run 26). Run 30's bank then missed
setup by 2.1 ps on a scan input, behind three hold buffers, under the 700 ps
functional budget of its chain ends. Since the top now holds both ends of
every bank chain low outside test mode (section 3), the bank's chain ends
take half the period in functional mode, as in shift. Run 31 is the bank's
sign-off (section 5).

2 Clock tree of the top
=======================

Run 17's top had 158 ps of register skew and 98.7 ps of port skew against
44.5 ps. The tree builder's log gave the cause::

   [INFO CTS-0911] The tree is balanced: 54 ps are kept back for what cells,
   legalizing and routing may add ... which takes up the limit of 30 ps. A
   limit of about 63 ps leaves room.
   [INFO CTS-0901]  Latency 427.8 - 787.5 ps, skew 359.7 ps

The tree had 15 levels, its root buffer stood at the south-west corner
290 um from the clock pin, and many levels stood on one spot in the spine.
At a limit of 63 ps the root stood at the pin and the flops spanned
476 to 579 ps at placement. A scripted pass (``clock_balance.tcl``) then
puts delay in front of every leaf group and bank pin that the tree reaches
more than 8 ps early, each bank counted at the middle of the clock tree
paths of its slow-corner view (184 ps). It added about 500 buffers, and the
flops then spanned 20 ps at placement. Placed in front of the flops, weak
buffers drove up to 30 um of leaf wire and read 110 ps late on the global
routes, so the delay now goes in front of the leaf's own driver.

On the global routes the spine's leaves still read up to 100 ps later than
the placement estimate. A second pass there (run 24) added 780 buffers and
overflowed the spine::

   [WARNING GRT-1285] 2380 nets must cross the edge of the area from (285.6,
   130.0) to (316.4, 149.9) um, but at these settings the router counts 2361
   tracks across it
   [ERROR GRT-0232] Routing congestion too high.

so it is off. Run 25 routed with 0 markers, +9.2 ps of setup and +5.0 ps of
hold in the flow, and a partial sign-off (slack, clocks, electrical, ir)
passed all four: port skew 26.8 ps, setup +12.8 ps, hold +3.8 ps.

3 Spine, pins and scan ports
============================

Run 27 failed global routing in the same place (2,399 nets across 2,371
tracks). The 2:1 outline fixes the height at 2B + 1.5c + e whatever the
margins are, so the margins now give 2 um each to the spine, which grows
from 19 to 23 um. Run 28 then routed, but the core reset reached
``hit_valid`` 106.8 ps late: its gate stood 118 um south of the pin in the
east band. With the reset pin on the east edge (run 29), ``ev_ready`` was
21.1 ps late across the spine. The reset pin is back on the south edge at
three quarters of the width, and ``ev_ready`` and ``hit_valid`` now stand
at the south ends of their edges (run 30).

Run 29 also showed the scan ports in functional mode: the top's chain ends
missed their budgets by up to 56 ps and the north banks' scan inputs by up
to 66 ps. Every chain now meets its scan ports through an AND with
``scan_mode``, in the RTL for the banks' chains and by the stitch for the
top's own, so case analysis removes those paths in functional mode. The
chain tracer passes such a gate, and the scan flush passed through all 35
chains (57,897 flops).

4 Grid
======

Run 17's grid dropped 1.63% on VDD and 1.78% on VSS and broke M6.W.2 at
1,707 places, where the stacks from M5 to the 1.6 um M8 straps filled the
straps' height. The stacks now keep to six rows of cuts (M6 pads 0.44 um),
M8 and M9 are 2 um wide, M9 runs at 6 um per net, and the bump arrays
mirror each other about the die's centre. M8 at 6 um per net (run 20) put a
stack in the top's M6 and M7 tracks every 3 um over the banks, so M8 stays
at 10 um per net. Run 25's partial sign-off read 0.42% of drop.

5 Last repairs of the top
=========================

Run 33, the top's first whole sign-off on the signed-off bank, failed two
checks::

   FAIL  slack    setup/func/SS: -0.02063 ns, hit_credit to u_hit_output.credit_returned$_SDFF_PP0_/D
   FAIL  clocks   slew/func/TT: 63.72 ps (at most 60), u_event_input.lookup_present[1]$_DFF_P_/CLK; 24 of 4913 pins over

A general hold repair under the shift constraints, added to pad the scan
input paths, had also padded ``hit_credit`` with a 42 ps hold cell; the ECO
stage now pads only the ends that the scan inputs reach (one buffer in run
34). The clock balance had sized a BUFx2 to drive a clock gate's registers
for its delay; a buffer that drives registers now keeps to the three
largest sizes. A layout between them (not signed off) showed the scan
enable at 354 ps of slew once routed, so the ECO stage also repairs
electrical limits with the held test ports free (35 buffers).

6 Sign-off
==========

Runs 31 (bank), 32 (ECO bank), 34 (top) and 35 (ECO top) end in SIGNOFF
PASS. Runs 34 and 35 ran in a second checkout of the same sources, whose
folder has no lock to compare, so their lock check read N/A; the lock check
passed for both configurations in this checkout. The excerpts are in
``runs/signoff/``. The figures below are the sign-off command's, except where
a row names another source.

.. table:: Before and after

   ============================== =================== =============================
   Figure                         Runs 17 and 18      This pass
   ============================== =================== =============================
   Bank side                      126 um (trial)      126.63 um
   Top outline                    558 x 279 um        560.5 x 280.3 um
   Bank verdict                   PASS                PASS (31), ECO PASS (32)
   Top verdict                    FAIL, 5 checks      PASS (34), ECO PASS (35)
   Bank setup, hold               +7.6 ps, +4.7 ps    +66.9 ps, +9.0 ps (31)
   Top setup, hold                -79.0 ps, -3.5 ps   +5.2 ps, +6.3 ps (34)
   Flat timing inside, setup      -52.0 ps            +11.0 ps (flat timing, 34)
   Top port skew                  98.7 ps             21.1 ps (34)
   Top register skew              158.5 ps            90.8 ps (clock report, 34)
   Bank register skew             47.2 ps             16.1 ps (clock report, 31)
   Top IR drop                    1.63% / 1.78%       0.99% (34)
   Bank IR drop                   0.46%               0.47% (31)
   Top DRC                        1,707 M6.W.2        passed (34)
   Top placed cells               32,137              32,281 (34)
   Bank placed cells              22,087              22,962 (31)
   ECO cells added or moved       n/a                 30 of 300 (32)
   ============================== =================== =============================

The top's register skew after routing misses the tree builder's own 63 ps
bound in the project's clock report, and the bank's utilization reads 52.6%
at the frozen side; both are listed in ``signoff/pending`` with their
causes. Not run here: gate-level simulation beyond the sign-off command's,
and the scan flush of the ECO revision's top through ``make eco-measures``.
