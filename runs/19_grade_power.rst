.. ===========================================================================
.. 19_grade_power.rst  Power and IR drop of the 1.25 GHz grade
.. ===========================================================================

=====================================================================
Runs 72 to 82: Power and IR Drop of the 1.25 GHz Grade
=====================================================================

The sign-off command judges power on a workload run of the final netlist
whose most-loaded clock runs at the SDC's period, within 1%, and its static
drop check takes that power. The locked testbench clocks ``core_clk`` at a
fixed 0.889 ns, with every delay a constant, and fails a run whose
``+period_ns`` differs from it by more than 0.5%. No run of the locked
workload therefore exists at the grade's 800 ps, and both checks stand in
``signoff/pending`` at both levels of the grade. Three attempts were made,
and the third, a measure of the project's own, now stands in for both checks.
The layouts of runs 72 to 76 were rebuilt on a new machine from commit
306b7f9, whose flow is that of release 2.0, and gave the release run's
figures to the last digit (run 74 against run 67).

1 Sign-off with the locked workload
===================================

The release run of commit 09bf14c (runs 67 and 69) ran the workload as the
design states it. Both levels of the grade failed the period item::

   FAIL  power  fail period/core_clk: the workload test=workload runs core_clk at
                0.89 ns, and the mode func signs it off at 0.8 ns; pass the bench
                that period in power.workload
   ERROR ir     error run: the workload's power is not known

2 Workload run at the grade's period
====================================

Run 72 followed the command's advice and named the run
``test=workload +period_ns=0.800`` in ``power.workload`` (a configuration
outside the repository that includes ``lookup_bank_1250.toml``), with
``--only power``. The locked testbench refuses the period on its first
cycle, so the workload never starts::

   OPEN  power  error run: the workload test=workload +period_ns=0.800 fails on
                the final netlist: BENCH FAIL +period_ns=0.800, but the core
                clock runs at 0.889 ns (test random, 0.000 ns)

No setting of the command can change the bench's clock, and the bench may
not be changed, so the checks stay open. Run 74, a whole sign-off of the
grade's bank with the pending rows in place, gave ``SIGNOFF OPEN
lookup_bank_1250``: 26 checks passed, and power and ir are open.

3 Stand-in measure
==================

``make GRADE=1250 power-standin`` (``flow/power.mk``) measures power and
static drop on the grade's own routed layouts. It runs the locked
testbench's ``+test=workload`` on the routed netlists of the top and the
eight banks, with zero-delay cell models and the SRAM models. A second top
beside the bench dumps the nets of the top's own scope and of bank 0, which
is the instance that the bank's sign-off workload takes. The run passes
(84,772 core cycles, 1.000 events per cycle, latency 14). Activity per cycle
does not depend on the period in a zero-delay run, so the dump's time axis
is scaled until ``core_clk`` runs at exactly 800 ps. The simulator rounds
the 444.5 ps half-period to 445 ps, so the factor is 800/890. A session at
TT with one corner loaded then reads the final DEF, the flow's SPEF and the
grade's SDC, annotates every pin from the dump and reports power. Each SRAM
adds the limits' estimate for its type to its Liberty power. At the top,
each bank counts with the bank's measured power, as the command counts a
hardened block. The drop analysis feeds each rail at the feed points of the
sign-off configuration, with the M8 and M9 resistance of the platform's
extraction rules. The summary fails below 95% annotation, above the drop
limit, on a failed workload run or on any report that it cannot read.
``make power-standin-bad`` was seen to fail on a bank drop limit of 0.05%
(exit 1) and on a bank log cut before its drop analysis (exit 2), at both
grades.

The same measure runs at 1.125 GHz on the dump as it is, beside the
sign-off's own checks of the release run. The table below compares them.

.. table:: Stand-in against sign-off at 1.125 GHz

   ============================ ================ ================ ============
   Figure                       Sign-off         Stand-in         Difference
   ============================ ================ ================ ============
   Bank power                   39.41 mW         39.43 mW         +0.05%
   Bank standard cells          1.64 mW          1.642 mW         +0.1%
   Bank static drop             0.47%            0.476%, 0.461%   0.01 points
   Top power                    317.70 mW        317.84 mW        +0.04%
   Top standard cells           2.42 mW          2.427 mW         +0.3%
   Top static drop              0.98%            0.766%, 0.594%   -0.21 points
   ============================ ================ ================ ============

Drops are given for VDD, then VSS. Power agrees to 0.05%. The bank's drop
agrees, and the top's reads 0.21 points low. The top's worst drop lies at its
own cells near the die edge, fed from M9, and it rose to 1.06% with the M8
and M9 resistance doubled in a trial session. The measure takes those
layers' resistance from the extraction rules, which the command does not
use, so that is the likely cause. The measure was not tuned towards the
sign-off.

The grade's figures are listed below.

.. table:: Stand-in at 1.25 GHz

   ===================== ============ ============ ============ ==========
   Figure                Bank         Top          Limit        Estimate
   ===================== ============ ============ ============ ==========
   Power                 43.66 mW     352.33 mW    reported     43.73, 352.5
   Standard cells        1.732 mW     3.056 mW     reported     1.75, 2.69
   SRAM Liberty power    17.468 mW                              17.52
   SRAM estimates        24.460 mW                              24.46
   Eight banks                        349.28 mW
   Annotated pins        100.00%      100.00%      95%
   Static drop, VDD      0.527%       0.764%       0.6%, 1.4%   0.52, 1.09
   Static drop, VSS      0.511%       0.810%       0.6%, 1.4%
   ===================== ============ ============ ============ ==========

The estimate column is the record of runs 57 to 71, section 6, scaled from
the 1.125 GHz sign-off. Both drops are within the grade's limits. Read with
the top's offset at 1.125 GHz, the top's drop would be about 1.0%, still
within 1.4%. The top's own cells rose from 2.43 to 3.06 mW, by more than
the clock ratio of 1.11. Most of the rise is in the clock tree (1.47 to
1.91 mW), so the grade's top tree draws more per cycle than the 1.125 GHz
tree. Its cause was not analysed further.

4 Release run
=============

One ``make signoff SIGNOFF_JOBS=14`` of commit 397b832, from a clean clone
with the lock beside it and nothing pulled in while it ran, built and signed
off the six configurations (runs 77 to 82) and ran the measures of both
grades, the stand-in among them. The six sign-off runs took 211 minutes.
The verdicts::

   lookup_bank          SIGNOFF PASS lookup_bank: 28 passed
   lookup_bank_1250     SIGNOFF OPEN lookup_bank_1250: 26 passed; open: power, ir
   range_indexer        SIGNOFF PASS range_indexer: 29 passed
   range_indexer_1250   SIGNOFF OPEN range_indexer_1250: 26 passed; open: power, ir, levels
   lookup_bank_eco      SIGNOFF PASS lookup_bank_eco: 29 passed
   range_indexer_eco    SIGNOFF PASS range_indexer_eco: 30 passed

All eleven 1.125 GHz measures passed (figures, scan flush, clock reports,
flat timing, four-state check, hand-off views, the stand-in and the ECO
measures). The 1.25 GHz measures were still running when this record was
written, and their verdicts are not recorded here. The
ten 1.25 GHz measures passed in a separate run on the grade's layouts of
runs 72 to 76, whose flow is the release's.

Every sign-off figure equals that of the release run of 09bf14c, whose flow
is the same, to the last digit. The table below compares the two runs.

.. table:: Release runs of release 2.0

   ============================ ========================= =========================
   Figure                       09bf14c (runs 66 to 71)   397b832 (runs 77 to 82)
   ============================ ========================= =========================
   Bank setup, hold             +30.1, +8.7 ps            +30.1, +8.7 ps
   Top setup, hold              +10.3, +4.2 ps            +10.3, +4.2 ps
   Grade bank setup, hold       +22.3, +10.8 ps           +22.3, +10.8 ps
   Grade top setup, hold        +7.7, +8.8 ps             +7.7, +8.8 ps
   ECO bank setup, hold         +30.1, +6.4 ps            +30.1, +6.4 ps
   Bank, top power              39.41, 317.70 mW          39.41, 317.70 mW
   Grade verdicts               FAIL, FAIL                OPEN, OPEN
   Grade power, bank and top    estimated 43.73, 352.5 mW stand-in 43.66, 352.33 mW
   ============================ ========================= =========================

5 Frozen start of the ECO top
=============================

Run 73 gave the ECO top's configuration the base top's final DEF as its
``[frozen]`` start with the command 1.6d, once at the build path and once as
a copy at another path. Both were refused (``frozen.start is the final
layout itself``), so the command compares the files' contents, and an ECO
top that is by design the same layout cannot be compared with it by
placement. The netlist start and ``make eco-top-unchanged`` stand in, as
before.

6 Not done
==========

- The sign-off command did not judge power or drop at 800 ps, and cannot
  while the locked testbench runs one period. The stand-in is the project's
  measure, not a sign-off.
- The stand-in compresses ``mgmt_clk`` with the core clock, to 4.49 ns, which
  adds a few microwatts in that domain.
- Glitch power is left out, as in the command's own check, since the run has
  no cell delays.
- The top's drop in the stand-in rests on M8 and M9 resistances that differ
  from the command's (section 3).
