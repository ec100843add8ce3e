.. ===========================================================================
.. 21_reset_entry.rst  Reset entry at a clock edge
.. ===========================================================================

=====================================================================
Runs 108 to 133: Reset entry at a clock edge
=====================================================================

Each reset synchronizer cleared its two flops asynchronously, and its
output gated ``ev_ready``, ``hit_valid`` and ``reg_ack`` directly. A reset
asserted in mid-cycle therefore dropped these outputs between clock edges,
into neighbours that keep running on the same clock. The bench of release
2.1 allowed exactly that: its between-edges check excused a change at the
reset's own time. The mend takes assertion through both synchronizer flops,
removes the output gates and the two core synchronizers that fed only them,
and lets every top flop take the reset at the third edge of its clock
after the pin falls. The banks are not touched, and their layouts at both
grades and in both revisions came out byte for byte those of the release
run of 2.1 (runs 99, 100, 103 and 104).

1 Bench
=======

The bench now samples every top output just before and just after each
rising edge of its own clock and fails on any change between edges. The
``core_reset`` run asserts 24 core reset pulses of five edges in
mid-traffic, with a beat and an event due at the next edge, 16 of them
spread over the core period and 8 over the management period. The
``mgmt_reset`` run asserts 24 management reset pulses while a read is on
its way, 16 over the management period and 8 over the core period. Events
taken at the first three edges are counted as lost, beats sent at them get
the usual checks, and the outputs must be low after the third edge (or the
fourth, which the datasheet allows). ``make tb-reset-entry-bad`` builds the
bench on a copy of the RTL with the old asynchronous assertion and gates,
and passes only if both reset runs fail::

   BENCH FAIL a core output changed between core_clk edges: ev_ready 1 to 0 hit_valid 1 to 0 (test core_reset, 5853.670 ns)
   BENCH FAIL hit_last or hit_count not zero while hit_valid is low (test core_reset, 5854.509 ns)
   BENCH FAIL a register port output changed between mgmt_clk edges: reg_ack 1 to 0 (test mgmt_reset, 4233.646 ns)
   BENCH FAIL reg_rdata changed while reg_ack is low (test mgmt_reset, 5208.541 ns)

On the mended RTL every run passes at 889 and 800 ps (``core_reset`` 1.0
and 1.1 s, ``mgmt_reset`` 0.7 s), and the four-state check passes. The four
checks inside the merge buffer and the hit output waited on ``!rst_n``; the
synchronized reset is unknown for its first edges after power-up, so they
now wait until it is known to be high. The ECO revision's bench patch was
carried onto the new bench, and its ``eco_mgmt_reset`` run waits six
management edges, not four, for a read that the reset cuts.

2 Constraints
=============

Each reset pin now reaches the first flop of its synchronizer, and the
synchronous resets behind the scan-mode bypass. With only the
``set_max_delay`` from the pin, the flow's check found the first flops'
D pins unconstrained. An input delay relative to the mean clock arrival
made the pin's paths start 534 ps late, and the repair spent the top's
routed stages on them (run 108, -115.9 ps in the flow's extraction on
``u_event_input.queue_credits[10]``). The pins now get a zero input delay at
the ideal edge, under the same one-period bound. The crossing entry that
excuses the core pin's paths through the bypass no longer names the
management pin, whose bypass the sign-off command does not trace
(run 116 failed on that entry alone).

3 Clock tree of the 1.25 GHz top
================================

The new netlist gave the 1.125 GHz top a tree like that of release 2.1, but
the 1.25 GHz top missed hold on ``hit_credit`` to
``u_hit_output.credit_returned`` at TT and FF, and its trunk broke the
clock slew limit (run 110). Its root buffer stood in the die's south-west
corner, 290 um from the clock pin, and the buffer below it at the west
edge, so the east band's registers were clocked 68 ps after the mean
arrival at FF. A cap of 100 um between tree cells cleared the slew, and
keeping the tree's cells in place through the repair did not move the
root (runs 112 and 114). A trial that printed the tree's cells after the
builder showed the cause::

   trial: clkbuf_0_core_clk 9612 270 group west_band
   trial: clkbuf_1_0_0_core_clk 9828 79920 group west_band

The builder had put the root and the buffers below it into the west band's
placement region, and its legalizer kept them inside it. The tree stage now
takes every tree cell that clocks registers outside its region out of the
region whenever a root buffer is found in such a region, and sets these
cells at the middle of their loads, or beside their clock pin, before the
leaves are balanced. In the 1.25 GHz top it freed 13 cells and set the root
at (282.8, 0.3) um. The same trial on the 1.125 GHz top found no root in a
region, so the step leaves that tree as it was.

.. table:: Top timing of the mend, sign-off command's slack

   ==== ========= =============================================== ========= =========
   Run  Grade     Build                                           Setup ps  Hold ps
   ==== ========= =============================================== ========= =========
   109  1.125 GHz zero input delay on the reset pins              +14.6     +4.9
   110  1.25 GHz  zero input delay on the reset pins              -21.3     -4.8
   111  1.125 GHz tree cells at most 100 um apart                 +4.0      +7.2
   112  1.25 GHz  tree cells at most 100 um apart                 +10.9     -26.2
   113  1.125 GHz tree kept in place through the repair           +9.5      +7.7
   114  1.25 GHz  tree kept in place through the repair           -2.2      -23.2
   115  1.25 GHz  root taken out of the west band's region         +19.5     +8.1
   ==== ========= =============================================== ========= =========

Runs 113 and 115 are the layouts that were signed off.

4 Sign-off
==========

Run 116, the first whole sign-off of the mended 1.125 GHz top, on the
layout of run 113, failed two checks. Its crossing entry still named
``mgmt_rst_n`` and the management unit's flops, which the mend had taken
off the path (section 2), and its levels check read the bank's verdict from
before the top's RTL changed. Every other check passed, with setup +9.5 ps
and hold +7.7 ps. Run 117, the bank's sign-off of commit aa28573, failed gate-level
simulation alone. The bank's gate-level runs place its netlist in the top's
bench and RTL, and from a start with every flop at one the merge buffer's
checks fired in the two edges before the synchronized reset reached the
unit, since the synchronizer flops no longer clear at once. Commit a1fb3a3
starts those checks once the reset has been seen; its synthesized top
netlist is byte for byte that of aa28573.

Runs 118 to 123 were a whole ``make signoff SIGNOFF_JOBS=14`` of commit
a1fb3a3 from an empty build folder. The 1.125 GHz bank, top and ECO bank
and the 1.25 GHz bank passed (runs 118, 120, 122 and 119), and so did every
1.125 GHz measure. The 1.25 GHz top (run 121) failed gate-level simulation
alone, in every test from the same random start::

   FAIL  gatesim      10 of 20 items passed, 245 s
           fail final/test=workload: fails from seed2: BENCH FAIL reg_ack high at an edge during the management reset (test workload, 12.502 ns)

12.502 ns is the third ``mgmt_clk`` edge of the start-up reset. The bench
set its output checks just after that edge's ``@(posedge mgmt_clk)`` in the
start-up task, in the same time slot as the edge's own check, which ran
after it in this netlist and judged ``reg_ack`` as it was before the edge.
The interface datasheet, section 1, leaves the outputs undefined after
power-up until the third edge with the reset low, and the random start
had left the acknowledge flop set. Commit 3cc197b starts the checks 50 ps
after the third edge. The run was stopped during the 1.25 GHz ECO bank
(run 123), and run 124, ``--only gatesim`` of the 1.25 GHz top on the same
layout with the mended bench, passed 20 of 20.

The whole sign-off of commit 330e1bd followed (runs 125 to 132), again
``make signoff SIGNOFF_JOBS=14``, in the working build, where the flow
built the tops again from the floorplan on (section 5). It ran from
13:02 to 15:25 UTC on 25 December 2026
(143 minutes) and ended with ``make signoff: PASS``, exit status 0. It releases 2.2.

.. table:: Whole sign-off of 330e1bd

   ==== ========================== ================================== ======= ======= ========== ==========
   Run  Configuration              Verdict                            Setup   Hold    Bench s    Release 2.1
   ==== ========================== ================================== ======= ======= ========== ==========
   125  ``lookup_bank``            SIGNOFF PASS, 28 passed            +30.1   +8.7    36.6       99
   126  ``lookup_bank_1250``       SIGNOFF PASS, 28 passed            +22.3   +10.8   45.7       100
   127  ``range_indexer``          SIGNOFF PASS, 29 passed            +9.5    +7.7    34.6       101
   128  ``range_indexer_1250``     SIGNOFF PASS, 29 passed            +19.5   +8.1    35.3       102
   129  ``lookup_bank_eco``        SIGNOFF PASS, 29 passed            +30.1   +6.4    43.4       103
   130  ``lookup_bank_1250_eco``   SIGNOFF PASS, 29 passed            +22.3   +10.7   53.7       104
   131  ``range_indexer_eco``      SIGNOFF PASS, 30 passed            +9.5    +7.7    44.8       105
   132  ``range_indexer_1250_eco`` SIGNOFF PASS, 30 passed            +19.5   +8.1    63.5       106
   ==== ========================== ================================== ======= ======= ========== ==========

Setup and hold are in ps; "Bench s" is the command's ``rtl_simulation_s``.
The banks' recorded figures equal those of release 2.1's runs in
``runs/signoff.csv``. The tops' figures are those of runs 120 and 121 of
the same layouts: the 1.125 GHz top has 19,894 placed cells, 3,295.7 um2,
317.89 mW, 0.985% of drop and 1.498 mW of clock power, the 1.25 GHz top
19,260 cells, 3,331.6 um2, 351.95 mW, 1.091% and 1.715 mW. The excerpts in
``runs/signoff/`` are now those of runs 125 to 132.

All 22 measures passed, eleven at each grade:

- Flat timing, judged paths that touch no top port, worst setup at SS and
  hold at FF: +20.6 and +8.8 ps at 1.125 GHz, +20.5 and +6.5 ps for its ECO
  revision, +20.0 and +8.5 ps at 1.25 GHz and +8.3 and +8.5 ps for its ECO
  revision.
- Routed register skew of the top's core clock at SS, TT and FF: 46.2, 31.4
  and 30.6 ps at 1.125 GHz, 30.7, 27.0 and 29.3 ps at 1.25 GHz, against the
  tree builder's 63 ps.
- ECO size: 30 cells added and none moved at 1.125 GHz, 48 added and none
  moved at 1.25 GHz, against 300. Both equivalence proofs of each grade's
  ECO bank ended ``EQUIVALENT (exit 0)``, and each ECO top's DEF, netlist
  and parasitics equal its base top's.
- Scan flush of both levels of both revisions at both grades, with the top's
  chains of 2,410, 2,411 and 88 flops at both grades.
- Power by group: the tops' clock networks draw 1.498 mW at 1.125 GHz and
  1.715 mW at 1.25 GHz, 1.332 and 1.372 pJ a cycle, so that the 1.25 GHz
  top's clock energy per cycle is 3.0% above the 1.125 GHz top's, against
  16.6% in release 2.1, whose 1.25 GHz trunk was deeper.

Run 133 gave ``range_indexer_eco`` the base top's final DEF of this run as
its ``[frozen]`` start, with ports, netlist, logic, placement, clock tree,
pins and outline to keep, in ``signoff run --only frozen`` of the command
1.6d in a scratch clone, and the check stopped as in runs 73, 92 and 107
with ``error run: frozen.start is the final layout itself``.

5 Scan chain ends
=================

The reset synchronizers' flops have no asynchronous clear now, so they are
scan flops and join the top's chains. The chain stitching kept only the
bit synchronizers' first flops (``*_sync.first*``) off a chain's end, not
those of ``u_core_reset`` and ``u_mgmt_reset``. No chain of runs 120 and
121 ended on one, and the crossing check passed, but nothing held that.
Commit 330e1bd adds ``*_reset.first*`` to the list. The flow then rebuilt
the tops from the floorplan on, and the final DEF, netlist, parasitics, GDS
and database of both grades' tops and ECO tops came out byte for byte those
of runs 120 and 121 and of the ECO tops built with them (compared by
SHA-256), since no chain had ended on such a flop.

6 Not done
==========

- After power-up the top's outputs are undefined until the third edge of
  their clock with the reset low, since no synchronizer flop has a reset
  (interface datasheet, section 1). Gate-level runs from a random start
  showed ``reg_ack`` high until then (run 121), and the bench checks the
  outputs from the fourth edge on.
- The bench accepts a fall of the outputs at the fourth edge after a reset
  pin falls, as the datasheet allows for a fall inside the synchronizer's
  window, and counts such falls. Its two-state simulation cannot place an
  edge inside that window, so the case is accepted, not produced.
- Beats taken in a reset's entry window get the usual checks, but when the
  reset cuts an event off before its last beat, the IDs of its earlier beats
  are checked only for their shape (tag, count, zero lanes above the count),
  not against the model, since the event is dropped with the rest in flight.
- The 1.125 GHz top's margins are +9.5 ps of setup and +7.7 ps of hold,
  against release 2.1's +11.1 and +9.6 ps. The new tree was taken as the
  builder gave it, with the cells at most 100 um apart and kept in place.
- The sign-off command noted the bench runs as over its 40 s in five of
  runs 125 to 132 (43.4 to 63.5 s; the other three took 34.6 to 36.6 s).
  They ran beside the measures, and runs 126 and 127 also beside a CI run.
- The ECO tops are compared with a ``[frozen]`` start by netlist alone, since
  the command refuses the base top's final DEF (run 133).
