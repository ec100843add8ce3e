.. ===========================================================================
.. 18_grade_1250.rst  Closure of the 1.25 GHz grade
.. ===========================================================================

=====================================================================
Runs 57 to 71: Closure and Release of the 1.25 GHz Grade
=====================================================================

The grade is the base revision at a core period of 800 ps, laid out with the
flow scripts of the 1.125 GHz grade into ``build/grade_1250``
(``make GRADE=1250``). The record of runs 55 and 56 had shown that nearly
every class of the 1.1 layouts failed at 800 ps only because the threshold
swap had given back SLVT cells down to its margin at 889 ps, so the grade
was laid out at its own period first and judged before anything else was
changed. Every figure below is the flow's own unless it is marked as
sign-off, which means ``signoff run ... --only slack,electrical,clocks``.

1 Bank
======

Run 57 laid the bank out at 800 ps with its chains in clock-gate order
(section 4). The flow ended at +20.0 ps of setup at SS, the swap's margin,
and +10.6 ps of hold at FF. Sign-off read +22.3 ps and +10.8 ps, and passed
slack, electrical and clocks. SLVT is 0.9% of the placed cells and the
utilization 51.3%. The bank needed no change of its own.

2 Top
=====

Run 58 laid the top out on the bank of run 57. The flow missed by 10.3 ps
on ``hit_valid``, and sign-off missed by 10.3 ps on two ends::

   fail setup/func/SS: -0.010287 ns (at least 0),
        u_event_input.key[7].key_q[29]$_DFF_P_/QN to bank[7].u_bank/lookup_key[29];
        2 of 10565 endpoints miss, by 0.01455 ns in all

Both paths were longer than their ends. The key bit ran from its flop in the
west band (x = 14 um) through buffers at x = 124, 233, 186 and 107 um back to
its polarity inverter beside the flop (x = 11 um), and then east again
through five more buffers to bank 7, 904 um of M6 for 430 um of distance.
The timing-driven placer had strung the buffers of the flop-to-inverter net
while the two cells stood apart, and the fence of the west band then took
the inverter back beside the flop. ``hit_valid`` came from the reset
synchronizer at the south end of the east band (y = 33 um), beside its pin
(y = 20 um), but its port buffer stood at y = 130 um.

Run 59 placed every port buffer at its pin. The legalizer then pushed the
``hit_credit`` and ``hit_valid`` buffers up to 141 um away, since the east
band is a fence and the buffers were not in it, and the flow read -14.1 ps.

Run 60 (bank and top) puts each port buffer in the fence of the cells that
it serves, and gathers every chain of placement buffers that stands outside
the fences while its driver and loads share one fence into that fence, at
their mean location (186 buffers). The top's flow reads +8.7 ps of setup and
+9.6 ps of hold, and sign-off passed slack, electrical and clocks::

   figures: period_ns=0.8 setup_slack_ns=0.007678 hold_slack_ns=0.008819

The bank of run 60 equals that of run 57 in its figures, since the bank has
no fence.

.. table:: Top of the grade by run

   ====== ============================== ========== ========= ============== =========
   Run    Change                         Setup ps   Hold ps   Sign-off ps    Cells
   ====== ============================== ========== ========= ============== =========
   58     first layout at 800 ps         -10.3      +7.9      -10.3 / n/a    19,603
   59     port buffers at their pins     -14.1      +7.6      not run        19,603
   60     buffers kept in their fences   +8.7       +9.6      +7.7 / +8.8    19,990
   ====== ============================== ========== ========= ============== =========

Cells are placed standard cells without taps and fill. The setup and hold
columns are the flow's at SS and FF, and the sign-off column gives setup and
hold.

3 The 1.125 GHz grade on the same scripts
=========================================

Run 62 rebuilt both levels at 889 ps with every change above. The bank reads
+20.6 ps and +8.9 ps, and the top +20.9 ps and +9.1 ps (238 buffers
gathered). Both are signed off again in the release run.

4 Scan chains by clock gate
===========================

The bank's chains now take the flops of each clock gate together, as the
top's have since release 1.1. The hold cells of both grades before and after
are listed below. Before, at 1.125 GHz, is the release 1.1 bank (run 51). At
1.25 GHz it is run 61, the grade's bank laid out from the commit that still
had strip order. The count on scan inputs sums the hold cells of every padded
path that ends at a scan input (``make LEVEL-hold-paths``).

.. table:: Hold cells of the bank by chain order

   ========== =========== ================= ============ ================= ===========
   Grade      Chains      Hold cells        On scan      Placed cells      Cell area
                                            inputs                         um2
   ========== =========== ================= ============ ================= ===========
   1.125 GHz  strips      1,310 (run 51)    about 700    21,664            4,252.2
   1.125 GHz  clock gate  573               54           20,934            4,198.9
   1.25 GHz   strips      1,354 (run 61)    900          21,748            4,264.6
   1.25 GHz   clock gate  694 (run 57)      36           20,759            4,197.8
   ========== =========== ================= ============ ================= ===========

5 ECO revision
==============

A first release run of commit 9a5a193 signed off both 1.125 GHz levels
(runs 63 and 64) and failed at the ECO bank (run 65)::

   FAIL  frozen  fail placement: 1 changes: remap3244 (removed)
                 fail listed: 1 frozen.except names that match no change: _30695_
   FAIL  slack   fail setup/func/SS: -0.008633 ns (at least 0),
                 u_list_reader.list_remaining[13]$_DFF_P_/QN to u_hold_control.front_hold$_DFF_P_/D

The ECO's three new gates in front of the hold register took 97 ps of a path
that the base layout's threshold swap had left at its 20 ps margin, and the
ECO stage, which may size only its own cells, had read -31.2 ps itself. The
frozen table named a dead base gate of the release 1.1 layout. The stage
now swaps the logic cells of each path short of its 10 ps margin to SLVT,
worst path first (35 base cells), and the table names this layout's dead
gates. The partial sign-off then read +30.1 ps of setup and +6.4 ps of hold
and passed the frozen check. The run was stopped, and the release was run
again from the commit with the fix (section 6).

6 Power and IR drop at 1.25 GHz
===============================

The locked testbench clocks ``core_clk`` at a fixed 0.889 ns and fails any
other ``+period_ns``, so no workload run exists at 800 ps. The sign-off
command's power check therefore cannot take its activity at the grade's
period, and its IR check, which needs that power, fails with it::

   FAIL  power  fail period/core_clk: the workload test=workload runs core_clk at
                0.89 ns, and the mode func signs it off at 0.8 ns
   ERROR ir     error run: the workload's power is not known

Both checks stand in ``signoff/pending`` for both levels of the grade. In
their place the power at 1.25 GHz is estimated from the 1.125 GHz sign-off of
the release run (runs 66 and 68), with the same activity per cycle: the
standard cells' dynamic power and the SRAMs' Liberty power scale by
889/800, leakage stays, and the SRAMs' own estimates take the grade's limits
(5.56 and 2.22 mW in place of 5 and 2 mW). The static drop is scaled by the
power. The estimate is listed below. It rests on the 1.125 GHz layouts,
whose cells differ from the grade's by under 1%, and was not run as a check.

.. table:: Power and IR drop of the grade, estimated

   ============ ============== ============== ========= ================ =======
   Level        1.125 GHz      1.25 GHz       IR 1.125  IR 1.25 GHz      Limit
                sign-off       estimate       sign-off  estimate
   ============ ============== ============== ========= ================ =======
   bank         39.41 mW       43.73 mW       0.47%     0.52%            0.6%
   top          317.70 mW      352.5 mW       0.98%     1.09%            1.4%
   ============ ============== ============== ========= ================ =======

The bank's 43.73 mW are 41.98 mW of SRAMs (24.46 mW of the grade's
estimates and 17.52 mW from Liberty) and 1.75 mW of standard cells, of which
0.66 mW is leakage. The top's are eight banks and 2.69 mW of its own cells.

7 Not done
==========

- Repeaters at the planned spacing of specification section 9.2 were not
  inserted. Once the detour was gone, the key and credit nets to the far
  banks met at both grades with the placer's own repeaters.
- Threshold flavours, placement of the second-level tables and restructuring
  were not needed at the bank, and the RTL is unchanged.
- The 1.25 GHz grade has no ECO revision.
- The ECO top's ``[frozen]`` start on the base top's final DEF was tried
  again with the sign-off command 1.6d, and it is still refused
  (``frozen.start is the final layout itself``). The netlist freeze and the
  byte comparison stand in.

8 Sign-off of the release
=========================

One ``make signoff SIGNOFF_JOBS=14`` of commit 09bf14c, from a clean
checkout with the lock beside it and nothing pulled in while it ran, built
and signed off the six configurations (runs 66 to 71) and then ran the
measures of both grades in 180 minutes. The verdicts::

   lookup_bank          SIGNOFF PASS lookup_bank: 28 passed
   lookup_bank_1250     SIGNOFF FAIL lookup_bank_1250: 26 passed; failed: power, ir
   range_indexer        SIGNOFF PASS range_indexer: 29 passed
   range_indexer_1250   SIGNOFF FAIL range_indexer_1250: 26 passed; failed: power, ir, levels
   lookup_bank_eco      SIGNOFF PASS lookup_bank_eco: 29 passed
   range_indexer_eco    SIGNOFF PASS range_indexer_eco: 30 passed
   19 measures of both grades: PASS

Every check of the grade's two configurations passed but power and IR (and
the top's levels check, which reads the bank's verdict), for the reason of
section 6. The rows of ``signoff/pending`` were added after the run.

.. table:: Release 1.1 against release 2.0

   ================================ ================ ================ ================
   Figure                           1.1, 1.125 GHz   2.0, 1.125 GHz   2.0, 1.25 GHz
   ================================ ================ ================ ================
   Bank setup, hold (ps)            +30.5, +6.9      +30.1, +8.7      +22.3, +10.8
   Top setup, hold (ps)             +17.0, +9.6      +10.3, +4.2      +7.7, +8.8
   Bank placed cells                21,664           20,812           20,759
   Top placed cells                 20,195           20,154           19,990
   Bank cell area (um2)             4,252.2          4,194.1          4,197.8
   Bank power (mW)                  39.28            39.41            43.73 estimated
   Top power (mW)                   316.62           317.70           352.5 estimated
   Port skew, bank and top (ps)     7.2, 18.2        7.0, 19.0        8.7, 19.5
   ================================ ================ ================ ================
