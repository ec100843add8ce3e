.. ===========================================================================
.. 20_release_2_1.rst  Release 2.1, the 1.25 GHz grade signed off
.. ===========================================================================

=====================================================================
Runs 83 to 107: Release 2.1
=====================================================================

Release 2.0 left the 1.25 GHz grade open for its power and IR checks,
because the testbench clocked ``core_clk`` at a fixed period and refused any
other ``+period_ns``. Release 2.1 clocks the testbench at the period it is
given, signs the grade's power and static drop off with the command's own
checks, gives the grade the ECO revision, and mends the margin that the
1.125 GHz top lost in release 2.0. Every sign-off run below is a whole run
of ``make [GRADE=1250] LEVEL-signoff SIGNOFF_JOBS=14``. The verdicts::

   83  lookup_bank_1250        SIGNOFF FAIL: 26 passed; failed: power, ir (only the pending rows)
   84  lookup_bank_1250_eco    SIGNOFF PASS: 29 passed
   85  lookup_bank_1250        SIGNOFF PASS: 28 passed
   86  range_indexer_1250      SIGNOFF PASS: 29 passed
   87  range_indexer_1250_eco  SIGNOFF PASS: 30 passed
   88  lookup_bank             SIGNOFF PASS: 28 passed
   89  range_indexer           SIGNOFF PASS: 29 passed
   90  lookup_bank_eco         SIGNOFF PASS: 29 passed
   91  range_indexer_eco       SIGNOFF PASS: 30 passed

1 Testbench at the grade's period
=================================

The benches drove ``core_clk`` with ``always #0.4445`` and failed a run
whose ``+period_ns`` was not 0.889 ns. At the bench's 1 ps precision each
half period rounds to 445 ps, so that clock ran at 0.890 ns. A delay read
from a variable was measured again with the simulator of the sign-off
command: it made the model evaluate most flops in its active region (806
delayed copies against 59), and the workload run took 11.9 to 12.3 s of CPU
against 5.5 to 6.9 s.

The core clock now comes from ``indexer_tb_clock`` in the bench package,
which all four benches share. It has constant-delay loops for 889 ps (444
and 445 ps) and 800 ps, chosen at time zero from ``+period_ns``, and builds
any other period up to 16 ns from binary constant steps, at about 2.5 times
the run time. It checks every interval between rising edges against
``+period_ns`` within 0.5 ps and ends the run with ``BENCH FAIL`` on a
difference. ``make tb-period-bad`` lengthens the generated period by 1 ps
with ``+clock_error_ps=1`` and passes only if the check fails::

   BENCH FAIL core_clk period measured as 0.890 ns at 1.335 ns, +period_ns=0.8890
   BENCH FAIL core_clk period measured as 0.801 ns at 1.201 ns, +period_ns=0.8000

At 800 ps against a 5.000 ns management clock, the two clocks' edges meet
every 20 ns, and every crossing run saw exactly four phases (a build with
the management clock set back to 5.000 ns). The management clock now runs
high for 2.5 ns and low for 2.501 ns. The offset is 200 ppm, within the
tolerance of two free-running crystals and 0.02% of the sign-off's 1%.
5001 ps shares no factor with 800 or 889 ps, so its edges step through every
picosecond of either core period. The sign-off's bench check reads ``period_ns
is 5.0; the runs applied 5.001 ns``. The changes to ``tb/`` against release
2.0 (commit 397b832) are listed below.

.. table:: Changes to the testbench

   ================================ ===============================================
   Change                           Reason
   ================================ ===============================================
   ``indexer_tb_clock`` and         Core period from ``+period_ns``, 0.889 ns
   ``run_period_ns()`` in the       without it, at the speed of constant delays
   package
   Period check on every rising     Replaces the check that refused any other
   edge, ``+clock_error_ps``        period, and can still fail
   ``mgmt_clk`` 2.5 ns high,        Spread of phases at 800 ps; the clock has its
   2.501 ns low                     own period check
   Reset windows from               Waits in nanoseconds follow the period
   ``INIT_CYCLES * core_period_ns``
   Watchdogs counted in core        The same run length at either period; polled
   cycles                           in time, so a stopped clock still ends a run
   LOOKUP_EN acknowledge check from The check no longer assumes 5.0 ns
   ``MGMT_PERIOD_NS``
   Crossing phase count, printed as The record of phases below
   a ``note:`` line
   A reset that would fall in the   A race: at 800 ps and 5.000 ns the step
   time slot of its own clock's     ``#0.3`` before ``core_reset_assert`` landed on
   rising edge moves 50 ps later    a core edge, and ``core_reset`` failed at
                                    6302.8 ns on the simulator's order
   ``TB_PERIOD`` from the grade,    ``make GRADE=1250 tb`` and the four-state runs
   ``+period_ns`` to the four-state at 800 ps
   check, ``tb-period-bad``
   ``eco/tb.patch`` made again      The ECO bench takes the shared clock, and its
   from a patched copy              equal-phase trials repeat every 5001 core
                                    cycles at either grade
   ================================ ===============================================

Nothing was removed or narrowed. Every run prints ``FIGURE
events_per_cycle 1.0000`` and ``FIGURE latency_cycles 14`` at both periods,
and the ECO bench gives 15 cycles after each single forced update cycle and
16 under sustained forced cycles at both. The distinct phases that each run's
crossings saw (register handshake edges and the first edge after a reset
change, 1 ps steps) are listed below.

.. table:: Crossing phases by run

   ============== ========= ========= ======================
   Run            0.889 ns  0.800 ns  0.800 ns, 5.000 ns mgmt
   ============== ========= ========= ======================
   workload       889       800       4
   tables         888       800       4
   multiword      832       800       4
   credits        235       234       4
   updates        854       800       4
   core_reset     423       486       4
   mgmt_reset     387       364       4
   random, seed 1 723       766       4
   random, seed 2 780       799       4
   random, seed 3 661       727       4
   eco_stall      889       800
   eco_mgmt_reset 35        36
   ============== ========= ========= ======================

``eco_mgmt_reset`` holds its trials at one phase by design. The ten top runs
and two bank runs took 28.0 s at 0.889 ns and 26.8 s at 800 ps in ``make
tb`` on a loaded machine, against 29.0 s for the release 2.0 bench. Under
the sign-off, with its other checks beside them, the command notes 47 to
55 s, as the release 2.0 runs noted 54 to 57 s.

The function checks of the sign-off command were run on the new bench at
both periods. The same drawn mutants are caught at both, and coverage stays
complete, as listed below.

.. table:: Function checks by grade

   ======================== ========== =============== ======== ===============
   Configuration            Bench runs Lines, branches Mutants  Control mutants
   ======================== ========== =============== ======== ===============
   ``range_indexer``        14 of 14   516, 212: 100%  30 of 30 20 of 20
   ``lookup_bank``          13 of 13   282, 137: 100%  30 of 30 20 of 20
   ``range_indexer_1250``   14 of 14   516, 212: 100%  30 of 30 20 of 20
   ``lookup_bank_1250``     13 of 13   282, 137: 100%  30 of 30 20 of 20
   ``lookup_bank_1250_eco`` 15 of 15   288, 140: 100%  30 of 30 20 of 20
   ======================== ========== =============== ======== ===============

The 1.125 GHz rows come from the clean-clone CI run of commit c423b15
(``--only lock,design,bench,coverage,mutants``), and the 1.25 GHz rows from
runs 85, 86 and 84. The four-state check passed at both grades (``make
[GRADE=1250] tb-xcheck``), and ``tb-xcheck-bad`` failed as it must
(``ev_ready is unknown at 264.477 ns`` and ``241.200 ns``). The scan flush
of both levels passed at both grades.

2 Power and IR drop of the grade
================================

With the design descriptions of the grade (``designs/lookup_bank_1250.json``
and ``designs/range_indexer_1250.json``, core clock 0.8 ns), the command adds
``+period_ns=0.8`` to every bench run of the grade, and the power check's
workload runs at 800 ps. Run 83, the grade's bank with the five rows still
in ``signoff/pending``, passed both checks and failed only on the rows
themselves::

   FAIL  power  fail pending/*: nothing fails under the pending row lookup_bank_1250:power: remove the row
   FAIL  ir     fail pending/*: nothing fails under the pending row lookup_bank_1250:ir: remove the row

The rows were removed, and the stand-in measure (``flow/power.mk`` and its
scripts) left the flow with them. Its record stays in
``19_grade_power.rst``. Runs 85 and 86 signed both levels of the grade off,
and run 86's ``levels`` check read the bank's PASS. The figures are listed
below beside the stand-in's of release 2.0 on the same bank layout and on
the top before the mend of section 5.

.. table:: Power and static drop of the 1.25 GHz grade

   ======================= ==================== ==================== ======================
   Figure                  Stand-in (2.0)       Sign-off (2.1)       Limit
   ======================= ==================== ==================== ======================
   Bank power              43.66 mW             43.64 mW (run 85)    reported
   Bank drop, VDD and VSS  0.527%, 0.511%       0.520%, 0.521%       0.6%
   Top power               352.33 mW            352.15 mW (run 86)   reported
   Top drop, VDD and VSS   0.764%, 0.810%       1.079%, 1.091%       1.4%
   Workload period         0.890 ns, rescaled   0.800 ns             the mode's, within 1%
   ======================= ==================== ==================== ======================

The stand-in read the bank within 0.02 mW and 0.02 points. It read the top's
drop 0.28 to 0.32 points low, as it read the 1.125 GHz top 0.21 points low,
which the record of release 2.0 put down to the M8 and M9 resistance of the
extraction rules. Read with that offset, it had estimated about 1.0%. The
worst drop of the top lies at the banks' M5 landings (bank 0 on VDD, bank 3
on VSS), 0.32 points inside the grade's share. Both figures are
estimates, since the SRAMs' power is the limits' figure for each type.

3 Power by group
================

``make power-groups`` (``scripts/power_groups.py``) splits the power of each
sign-off run of a grade into the clock network (the cells that the power
check lists as clock), registers (its sequential cells), combinational cells
and macros. An SRAM counts with its Liberty power and the limits' estimate
for its type, and a bank at the top with its own sign-off run's power, whose
GDS must be the one that the top read. The groups must sum to the run's
``power_mw``. The script exits 2 on a missing file or section or an unparsed
line, and 1 on an instance in no group or a sum that differs from the total,
and ``make power-groups-bad`` sees it fail on the bank's instance list cut
short (``instances.tsv:177946: 2 fields, not 6``). Where the command gives
its own group figures, the script's equal them. Both grades' groups are
listed below, with energy per cycle at the workload's period.

Each group is given in mW and in pJ per cycle at the workload's period, from
runs 88, 89, 85 and 86.

.. table:: Power by group

   ============== ================ ================= ================ =================
   Group          1.125 GHz bank   1.125 GHz top     1.25 GHz bank    1.25 GHz top
   ============== ================ ================= ================ =================
   Clock network  1.222, 1.087     1.467, 1.304      1.252, 1.002     1.893, 1.515
   Registers      0.351, 0.312     0.704, 0.626      0.392, 0.314     0.838, 0.671
   Combinational  0.072, 0.064     0.252, 0.224      0.074, 0.059     0.267, 0.214
   Macros         37.783, 33.589   315.426, 280.414  41.927, 33.541   349.154, 279.323
   Total          39.428, 35.052   317.850, 282.569  43.644, 34.915   352.153, 281.722
   ============== ================ ================= ================ =================

At the top the macros are the eight banks, each at its own run's power.

The 1.25 GHz top's clock network draws more per cycle than the 1.125 GHz
top's, so its power rose by more than the clock ratio (1.47 to 1.91 mW in
the stand-in measure of release 2.0). The cause is a deeper trunk ahead of
the clock gates. Most of the network's capacitance (7.3 of 8.5 pF) lies
behind the 93 clock gates and toggles in about 1% of cycles. The part ahead
of them feeds the gates, the eight banks and 395 ungated registers, and
toggles every cycle. At 1.25 GHz it holds 154 tree buffers against 88, most
of the added ones BUFx4 in single-fanout chains (61 against 27), and 120
balance buffers against 108. The gates sit at stage 10 to 11 of the tree
instead of 8 to 9. The network's whole capacitance hardly changes (8.56
against 8.55 pF), so the energy per cycle rises only in the ungated part,
which toggles most, as listed below from the release 2.0 sign-off runs (both
at the old bench's 0.890 ns activity).

.. table:: Clock network of the two tops by part, per cycle

   ========================== ============= ============= ============= =============
   Part                       Cells         Load pF       1.125 GHz pJ  1.25 GHz pJ
   ========================== ============= ============= ============= =============
   Tree buffers, ungated      88, 154       0.983, 1.139  0.859         1.047
   Balance buffers, ungated   108, 120      0.116, 0.115  0.285         0.340
   Clock gates                93, 93        0.788, 0.954  0.084         0.069
   Tree buffers, gated        394, 419      5.839, 5.639  0.047         0.041
   Balance buffers, gated     640, 650      0.704, 0.631  0.019         0.017
   ``mgmt_clk`` network       14, 8         0.118, 0.086  0.011         0.007
   All                        1337, 1444    8.547, 8.564  1.305         1.522
   ========================== ============= ============= ============= =============

The tree step itself builds the deeper trunk (482 against 573 buffers, path
depth 5 to 12 against 4 to 15). Rerun alone on each grade's placement, it
reproduced both trees, and the inputs were then swapped one at a time. The
1.25 GHz bank's timing view adds 38 to 55 trunk buffers on either placement
and is the largest single cause. Its clock paths span 170 to 261 ps at SS
against 174 to 201 ps, and the banks hang on the trunk. The period alone
adds 33. The effects do not add exactly, and the tree step's internals were
not traced. No change was made: the grade's clock power is within what the
requirements ask (reported, no limit), and a change to the tree step would
move every layout of the grade. The frequency gives 11.1% of the rise and
the deeper trunk the rest (1.111 x 1.172 = 1.30). The top's registers also
draw 8.7% more per cycle, since timing at 800 ps upsized 147 more flops to
SDFHx4.

4 ECO revision of the grade
===========================

The grade's ECO revision comes from the same patches and the same stage
script as the 1.125 GHz revision, run on the grade's routed bank
(``make GRADE=1250 lookup_bank_eco-gds``). The stage finds every object by
query, and the one choice that follows the layout, which base cells go to
SLVT, it takes from the paths of the database it is given. Its frozen start
is the grade's base bank, and its ``[frozen]`` exceptions name the eleven
base gates that the grade's own synthesis gave the old hold register inputs
(six at 1.125 GHz).

The stage now writes the worst paths of the placed patch before any repair
(``eco_placed_paths.txt``). At the grade they all end at the hold registers
and the loss counter, not at the SRAM pins, and the worst misses by 118.8 ps
(40.2 ps at 1.125 GHz)::

   Startpoint: u_list_reader.list_remaining[10]$_DFF_P_
   Endpoint: u_hold_control.front_hold$_DFF_P_
   Fanout     Cap    Slew   Delay    Time   Description
        4    6.53   54.71   59.88  618.30 ^ _19043_/Y (OR2x2_ASAP7_75t_R)
        1   17.18  273.12  163.73  782.02 ^ eco_cell_23/Y (OA331x1_ASAP7_75t_R)
        6    3.50  100.07  121.66  903.69 v eco_cell_24/Y (NOR2x1_ASAP7_75t_R)
        2   10.97  105.41   81.75 1026.79 v eco_cell_42/Y (AO221x1_ASAP7_75t_L)
                                  -118.79   slack (VIOLATED)

The ends after it are ``full_hold`` (-111.3 ps) and the loss counter
(-58.6 to -48.8 ps). The cause is placement. At the grade the synthesis maps
the forced-cycle term into an OA331 whose inputs lie by the list reader's
flops (58, 51 um) and whose load, the NOR2 that merges it with the counter,
lands by the SRAM port logic (100, 103 um). The OA331x1 drives those 94 um
of wire at a slew of 273 ps. The stage's repair sizes the new cones alone,
with every base cell and net held: the OA331 became x2 and the NOR2 x2,
which took the worst end to -11 ps against the stage's 10 ps margin. The
base cells of the paths still short of the margin then go to SLVT in place
(41 cells, 35 at 1.125 GHz), which keeps their footprints and wires. No cell
is moved, and the repair stays within the ECO's budget.

.. table:: ECO revision of the grade's bank

   ================================= ======================== ========================
   Figure                            1.125 GHz (release 2.0)  1.25 GHz
   ================================= ======================== ========================
   Worst placed end before repair    -40.2 ps                 -118.8 ps
   Cells added, moved                30, 0                    48, 0
   Base gates removed                6                        11
   Base cells resized to SLVT        35                       41
   ``front_hold`` setup at sign-off                           +59.9 ps
   Bank setup, hold at sign-off      +30.1, +6.4 ps (run 81)  +22.3, +10.7 ps (run 84)
   Power at sign-off                 39.42 mW                 43.65 mW
   Static drop, VDD and VSS          0.47%                    0.520%, 0.521%
   ================================= ======================== ========================

Run 84 gave ``SIGNOFF PASS lookup_bank_1250_eco`` with 29 checks passed: the
frozen base with no change to ports, pins, outline, clock tree, placement or
the layers above M5 but the listed exceptions, 48 cells against the goal of
300, 30 of 30 mutants and 20 of 20 control mutants caught, and 100% line and
branch coverage. The ECO measures at the grade passed: the equivalence of
the ECO netlist with the patched RTL (``lookup_bank_eco-equiv``, both
proofs), the unchanged ECO top, the scan flush of both levels, flat timing
(paths without a top port: setup +8.3 ps at SS, hold +9.6 ps at FF) and the
hand-off views of all four revisions.

5 Margin of the 1.125 GHz top
=============================

The 1.125 GHz top lost margin from release 1.1 (be7b837) to release 2.0
(397b832): setup at SS from +17.0 to +10.3 ps, hold at FF from +9.6 to
+4.2 ps, and 1.08 mW of power. Both releases were rebuilt in clones of
their own and timed with ``signoff run signoff/range_indexer.toml --only
slack -j 4``, and the rebuilds gave the recorded figures (+16.95 and
+9.57 ps for 1.1, +10.34 and +4.18 ps for 2.0). The worst paths are listed
below.

.. table:: Worst paths of the 1.125 GHz top

   ======= ============================================== ======== ===============================
   Release Path                                           Slack    Mode and corner
   ======= ============================================== ======== ===============================
   1.1     ``u_event_input.key[7].key_q[16]`` to          +16.95   func, SS
           ``bank[7].u_bank/lookup_key[16]``
   1.1     ``u_select.take_count_q[5]`` to                +9.57    func and shift, FF
           ``u_select.take_count_q[3]/SI``
   2.0     ``hit_credit`` to                              +10.34   func, SS
           ``u_hit_output.credit_returned/D``
   2.0     ``scan_in[33]`` to                             +4.18    shift, FF (func: +9.65)
           ``merge[0].u_buffer.slot[5].id_q[7]/SI``
   ======= ============================================== ======== ===============================

The hold loss is in shift mode alone, and comes from the input port buffers
that release 2.0 placed at their pins (30c1f55). The buffer of
``scan_in[33]`` moved from beside its chain gate to the south edge and now
drives the 125 um wire to the gate itself::

   1.1  scan_in[33]  14.6 fF  18.2 ps  port_buffer9749 BUFx4  0.48 fF 27.9 ps  beside scan_in_gate_33  slack +25.7 ps
   2.0  scan_in[33]   2.0 fF   1.9 ps  port_buffer9701 BUFx4 16.6 fF 23.3 ps  at the pin              slack  +4.2 ps

The data path became 13.7 ps shorter and the flop's library hold 6.5 ps
longer, because the gate's output slew fell from 46 to 7 ps. The only guard
on these ends is the ECO stage's padding of the scan inputs in shift, whose
5 ps margin the flow's extraction read as met (+6.5 ps).

The setup loss at ``hit_credit`` comes from the routed repair round. Its port
buffer has the same place in both releases, but was a BUFx3 of 46.4 ps in
1.1 and a delay cell (HB2xp67) of 80.4 ps in 2.0. It was a BUFx2 after
global routing. In 2.0 one slew miss at a hold cell of the global-route
stage called the round after detailed routing, and the round's hold step
then padded 351 ends that already met the level's 6 ps margin::

   1.1  Routed: setup slack 42.089, total 0.000, hold slack 8.749, pins at or over limits 0.
   2.0  Routed: setup slack 20.123, total 0.000, hold slack 9.080, pins at or over limits 7.
        351 endpoints meet hold too narrowly for coupling and variation. They are padded ...
        Resized 8 instances.  Inserted 61 hold buffers.

The 1.25 GHz top's round did the same to that grade's ``hit_credit`` buffer
(BUFx3 SLVT to BUFx2 RVT), which was the grade's worst path at +7.7 ps.
The second setup class, the key links into the banks (``lookup_key``,
+16.9 ps in 1.1 and +11.1 ps in 2.0), and the power rise come from the
bank's chains ordered by clock gate (5730bff). Stitched before placement,
the chains pull each gate's flops together, and the tree builder drives
fewer, larger leaves (BUFx16f 78 against 50, BUFx12f 156 against 112).
The bank's power rose by 0.13 mW (39.28 to 39.41 mW at sign-off), and eight
banks give the top's 1.08 mW, since the top's own cells are unchanged
(2.424 against 2.42 mW). The project's stand-in measure, run on both
releases' banks, put the whole rise in the clock network (1.092 to
1.231 mW). The bank's input setup arcs rose too (``lookup_key`` by 4.9 ps
on average), and a build of release 2.0 with the chains back in strip order
gave 1.1's tree exactly.

Two mends went into the shared scripts. The routed repair round pads only
the hold ends that miss the margin, and the ECO stage pads the top's scan
input ends in shift to a margin of their own, 10 ps. Neither moves a cell
before routing, and both grades' bank layouts come out unchanged. The chain
order was not changed back: a build with strip order gave back 8.7 ps on
``lookup_key`` at 1.125 GHz and the bank's 0.14 mW, but cost about 750 more
hold cells a bank, and its 1.25 GHz top missed setup by 100.8 ps at
``ev_ready``. Putting the input buffers back beside their loads gave the
hold back too (+8.1 ps), but moved every later stage and cost the 1.25 GHz
top 0.9 ps of setup, so it was dropped. The figures before and after are
listed below, each from ``--only slack`` on a routed layout.

.. table:: Top margin before and after the mend

   ======================================= ============ =========== ================ ========================
   Build                                   Setup, SS    Hold, FF    ``hit_credit``   ``scan_in[33]``, shift
   ======================================= ============ =========== ================ ========================
   1.1, 1.125 GHz                          +16.95 ps    +9.57 ps    +24.1 ps         +25.7 ps
   2.0, 1.125 GHz                          +10.34 ps    +4.18 ps    +10.3 ps         +4.2 ps
   2.0, 1.25 GHz                           +7.68 ps     +8.82 ps    +7.7 ps          +15.6 ps
   shift margin alone, 1.125 GHz           +10.34 ps    +9.65 ps    +10.3 ps         +20.9 ps
   inputs beside their loads, 1.125 GHz    +9.64 ps     +8.09 ps    +9.6 ps          +13.5 ps
   inputs beside their loads, 1.25 GHz     +6.77 ps     +8.50 ps    +36.0 ps         +18.7 ps
   mend, 1.125 GHz                         +11.12 ps    +9.65 ps    +20.1 ps         +20.0 ps
   mend, 1.25 GHz                          +20.81 ps    +8.86 ps    +32.2 ps         +14.2 ps
   ======================================= ============ =========== ================ ========================

After the mend the 1.125 GHz top's worst setup path is the key link
``u_event_input.key[3].key_q[2]`` to ``bank[3].u_bank/lookup_key[2]``
(+11.1 ps), and its worst hold path is release 1.1's kind,
``merge[1].u_buffer.slot[3].id_q[57]`` to ``merge[1].u_buffer.slot[3].id_q[14]/SI``
(+9.6 ps). The whole sign-off runs of the mended tops are in section 2.

6 Release run
=============

The release run is one ``make signoff SIGNOFF_JOBS=14`` of commit 015d143,
whose flow and design are those of c423b15: every commit after c423b15
changes documents and records alone. It ran in a clean clone with the lock
copied beside it and its build folder linked to an empty folder, on a
machine that had built nothing of the project before, and nothing was
pulled into the clone while it ran. It started at 06:44 UTC on 25 December
2026, built the layouts of both grades and both revisions from the committed
files by 06:56, and ran the sign-off command on the eight configurations one
after another in the order of ``SIGNOFF_RUNS``, with the measures of each
grade beside them and power by group last. It ended at 09:08 UTC, after 143
minutes, with ``make signoff: PASS`` and exit status 0. The clone's
``runs/signoff.csv``, which ``--record`` rewrote, was byte for byte the
committed file, and its working tree was clean at the end.

.. table:: Release run of 015d143

   ==== ========================== ================================== ======= ======= ========== ==========
   Run  Configuration              Verdict                            Setup   Hold    Bench s    Earlier run
   ==== ========================== ================================== ======= ======= ========== ==========
   99   ``lookup_bank``            SIGNOFF PASS, 28 passed            +30.1   +8.7    30.2       88
   100  ``lookup_bank_1250``       SIGNOFF PASS, 28 passed            +22.3   +10.8   37.2       85
   101  ``range_indexer``          SIGNOFF PASS, 29 passed            +11.1   +9.6    34.4       89
   102  ``range_indexer_1250``     SIGNOFF PASS, 29 passed            +20.8   +8.9    33.2       86
   103  ``lookup_bank_eco``        SIGNOFF PASS, 29 passed            +30.1   +6.4    36.9       90
   104  ``lookup_bank_1250_eco``   SIGNOFF PASS, 29 passed            +22.3   +10.7   37.3       84
   105  ``range_indexer_eco``      SIGNOFF PASS, 30 passed            +11.1   +9.6    40.2       91
   106  ``range_indexer_1250_eco`` SIGNOFF PASS, 30 passed            +20.8   +8.9    46.3       87
   ==== ========================== ================================== ======= ======= ========== ==========

Setup and hold are in ps; "Bench s" is the command's ``rtl_simulation_s``,
the time of all bench runs together. Each report's recorded figures (14 at
the bank, 15 at the other levels) equal those of the earlier run in
``runs/signoff.csv``, and each check's verdict and item count equal those of
the earlier run's excerpt; the excerpts in ``runs/signoff/`` are now those
of runs 99 to 106. Only the checks' times differ: each sign-off took 12 to 13
minutes at a bank and 17 to 18 minutes at a top, against 28 to 31 and 47 to
56 minutes in the first release run on the earlier machine (runs 93 to 96).

All 22 measures passed, eleven at each grade: figures, scan flush and clock
report of both levels, flat timing, the four-state check, the hand-off views
of all four revisions with their check, the ECO measures and power by group.
Their figures are those of runs 84 to 91 and of sections 2 to 5:

- Flat timing, judged paths that touch no top port, worst setup at SS and
  hold at FF: +20.6 and +9.1 ps at 1.125 GHz, +20.5 and +6.5 ps for its ECO
  revision, +20.0 and +9.6 ps at 1.25 GHz and +8.3 and +9.6 ps for its ECO
  revision.
- Routed register skew of the top's core clock at SS, TT and FF: 50.6, 32.6
  and 44.1 ps at 1.125 GHz, 38.2, 27.7 and 35.8 ps at 1.25 GHz, against the
  tree builder's 63 ps.
- ECO size: 30 cells added and none moved at 1.125 GHz, 48 added and none
  moved at 1.25 GHz, against 300. Both equivalence proofs of each grade's
  ECO bank ended ``EQUIVALENT (exit 0)``, and each ECO top's DEF, netlist
  and parasitics equal its base top's.
- Power by group equals the table of section 3 to the last digit given, and
  each run's groups sum to its ``power_mw`` within the script's allowance.

The bench runs of the two ECO tops took 40.2 and 46.3 s together, and the
command noted each as over its 40 s ("over 40 s makes gatesim and mutants
slow"). Both ran beside the 1.25 GHz measures. The other six configurations
took 30.2 to 37.3 s.

Run 107 gave ``range_indexer_eco`` the base top's final DEF of this run as
its ``[frozen]`` start once more, with ports, netlist, logic, placement,
clock tree, pins and outline to keep, in ``signoff run --only frozen`` of the
command 1.6d in a scratch clone, and the check stopped again with
``error run: frozen.start is the final layout itself``, as in runs 73 and
92. The ECO tops keep the netlist start, and ``make eco-top-unchanged``
compares the DEF, netlist and parasitics byte for byte.

A first release run, of commit f69a634 on 24 December 2026 (runs 93 to 98),
gave the same verdicts and figures for the two grades' banks, tops and ECO
banks, and was cut off by the end of its working session before the ECO
tops, so it does not count as the release run.

7 Not done
==========

- Release 2.1 is released with the release run of commit 015d143 (section
  6), which passed all eight configurations and all 22 measures. None of the
  items below stops the release.
- The management clock of every bench run is 5.001 ns, 200 ppm off its
  nominal 5 ns, and no run uses exactly 5 ns. The offset is fixed, not
  seeded.
- The bench runs of the ECO tops took 40.2 and 46.3 s in all in the release
  run, and the command noted both as over its 40 s; the other
  configurations took 30.2 to 37.3 s. On the earlier machine, under its
  other checks, runs 84 to 91 noted 46 to 74 s, release 2.0's runs 54 to
  57 s, and ``make tb`` alone takes 29 to 35 s. The time follows the
  machine and its load, and the benches were not shortened.
- Periods other than 889 and 800 ps run on the generator's binary steps, at
  about 2.5 times the run time. Periods outside 2 ps to 16 ns fail.
- The key links into the banks at 1.125 GHz (``lookup_key``, +11.1 ps against
  release 1.1's +16.9 ps) and the bank's clock power (0.13 mW a bank above
  release 1.1) are not mended. Both come from the bank's chains ordered by
  clock gate, whose reversal costs about 750 hold cells a bank and broke the
  1.25 GHz top's setup.
- The 1.25 GHz top's deeper clock trunk (section 3) is not changed, since a
  change to the tree step would move every layout of the grade.
- The ECO revision of either grade still awaits the customer's approval of
  its update latency.
- The ``[frozen]`` exceptions of ``lookup_bank_1250_eco`` name the grade's
  base gates by their synthesis names, copied from the ECO stage's report.
  A change of the grade's synthesis must renew them.
- The command still refuses the base top's final DEF as the ECO top's
  ``[frozen]`` start. Runs 92 and 107 gave ``range_indexer_eco`` that DEF as
  its start, with ports, netlist, logic, placement, clock tree, pins and
  outline to keep, in ``signoff run --only frozen`` of the command 1.6d, and
  the check stopped with ``error run: frozen.start is the final layout
  itself``, as in run 73. The ECO tops keep the netlist start, and ``make
  eco-top-unchanged`` compares their DEF, netlist and parasitics byte for
  byte with the base tops'.
