.. ===========================================================================
.. integration.rst  Integration datasheet of the range-predicate indexer
.. ===========================================================================

===================================================
Range-Predicate Indexer: Integration Datasheet
===================================================

1 Design
========

The range-predicate indexer (``range_indexer``) takes one market-data event a
cycle on its west link and matches each of its eight 32-bit attributes
against up to 255 numeric range predicates in its own lookup bank
(``lookup_bank``). It sends the IDs of every predicate that holds, in event
order, on a credit-based link on its east edge to the conjunction-counting
stage.

The block is built in ASAP7 as a top level with eight identical hardened
lookup banks in two rows of four, each bank with five SRAM macros. Both
levels are handed off, each with its own views, so that the banks can be
timed in place. The ports, registers and ordering rules are given in the
interface datasheet (Range-Predicate Indexer: Interface Datasheet), and the
structure behind them in the specification (Range-Predicate Indexer:
Specification). Figures below name the run that produced them, as listed in
the run table (Range Indexer Runs).

The outline was fixed at RTL freeze at 560.5 um x 280.3 um for the top and
126.63 um square for each bank. Runs 16 and 17 used the trial outline of
558 um x 279 um and 126 um.

2 Pins and sides
================

Every signal pin of the top is on M6 (west and east edges) or M7 (south
edge), at least four routing tracks from the next one. The north edge has no
signal pins, and the supply pins are the M9 straps (section 6). The pin
groups are listed below.

.. table:: Top pins by edge

   ======================================== ===== ====== ===== ==============================================
   Ports                                    Pins  Edge   Layer Place
   ======================================== ===== ====== ===== ==============================================
   ``ev_valid``, ``ev_tag``,                281   west   M6    anywhere along the edge
   ``ev_attr_valid``, ``ev_attr``
   ``ev_ready``                             1     west   M6    within 20 um of the south corner
   ``hit_last``, ``hit_tag``,               150   east   M6    anywhere along the edge
   ``hit_count``, ``hit_id``,
   ``hit_credit``
   ``hit_valid``                            1     east   M6    within 20 um of the south corner
   ``core_clk``, ``mgmt_clk``,              158   south  M7    within 30 um of the middle of the edge
   ``mgmt_rst_n``, ``reg_*``,
   ``scan_enable``, ``scan_mode``,
   ``scan_in``, ``scan_out``
   ``core_rst_n``                           1     south  M7    within 5 um of three quarters of the width
                                                                 from the west corner
   ======================================== ===== ====== ===== ==============================================

The widths and meanings of the ports are those of the interface datasheet
(section 2).

Each bank has all its signal pins on M5 on the edge that faces the top's
spine, and its supply pins on M5. The top places the bottom row R0 and
the top row MX.

3 Clocks
========

The block has two clocks, asynchronous to each other, and no generated or
virtual clock. They are listed below.

.. table:: Clocks

   ============ ================== ================ ======================================
   Port         Functional         Scan shift       Domain
   ============ ================== ================ ======================================
   ``core_clk`` 1.125 GHz (889 ps) 100 MHz (10 ns)  event and hit links, banks, merge,
                or 1.25 GHz
                (800 ps), by grade
                                                    core side of the register port
   ``mgmt_clk`` 200 MHz (5 ns)     100 MHz (10 ns)  management side of the register port
   ============ ================== ================ ======================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. The clocks meet only in the register port's crossing, which is bounded
to one core period in each direction and has no hold relation. Port budgets
count from the mean clock arrival at the port registers, so the top's
insertion delay is part of the interface. The bank's Liberty views carry the
bank's own insertion delay.

The clock latency figures of the signed-off 1.125 GHz layouts of release 2.2
(runs 125 and 127) are listed below, from the clock report and flat timing,
both made in the same ``make signoff``. Arrivals are at the SS corner without
derates, counted from the clock pin.

.. table:: Clock latency and skew

   ============ ============= ====== ========================================= ====================
   Clock        Level         Corner Figure                                    Source
   ============ ============= ====== ========================================= ====================
   ``core_clk`` top           SS     register arrivals 458 to 504 ps, mean     clock report
                                     480 ps (46.2 ps of register skew)
   ``core_clk`` top           SS     bank clock pins 274 to 293 ps             clock report
   ``core_clk`` top           SS     port register skew 15.9 ps               sign-off (clocks)
                                     (limit 44.5 ps)
   ``core_clk`` top and banks SS     mean of all registers 522 ps, of the      flat timing
                                     top's 521 ps, with derates
   ``core_clk`` top and banks FF     mean of all registers 318 ps, of the      flat timing
                                     top's 318 ps, with derates
   ``core_clk`` bank          SS     register arrivals 186 to 201 ps, mean     clock report
                                     194 ps (15.3 ps of register skew)
   ``mgmt_clk`` top           SS     register arrivals 135 to 146 ps           clock report
   ============ ============= ====== ========================================= ====================

No requirement bounds the register skew. The port skew is held to the
sign-off command's limit.

4 Resets
========

Both resets are active low and may be asserted alone, in any order and at
any time, with no relation to either clock. Each pin is sampled by one reset
synchronizer of its own clock domain, two flops without a reset that take
the pin's level on assertion as well as on release. ``scan_mode`` bypasses
it. The synchronizers are listed below.

.. table:: Reset synchronizers

   ============== ================== ============== ==========================================
   Reset          Synchronizer       Clock          Drives
   ============== ================== ============== ==========================================
   ``core_rst_n`` ``u_core_reset``   ``core_clk``   the top's core units and the eight banks,
                                                    which register it once more
   ``mgmt_rst_n`` ``u_mgmt_reset``   ``mgmt_clk``   the management side of the register port
   ============== ================== ============== ==========================================

Each synchronizer's output follows the pin two edges of its clock later, in
both directions, and every other flop has a synchronous reset or none. No
output is gated by a reset, so a neighbour that keeps running through a
reset of the indexer sees every output change only just after an edge of
its own clock. ``ev_ready``, ``hit_valid``, ``hit_last`` and ``hit_count``
fall just after the third ``core_clk`` edge after ``core_rst_n`` falls, and
``reg_ack`` just after the third ``mgmt_clk`` edge after ``mgmt_rst_n``
falls, or one edge later when the pin changes within the setup and hold
window of the synchronizer's first flop. A transfer completed up to that
edge is taken. The outcome of each transfer, the minimum pulse width and the
power-up rule that the chip's reset drivers must meet are given in the
interface datasheet (section 1).

The reset pins reach only the first flop of their synchronizer and, in test
mode, its bypass. They are timed as asynchronous inputs, bounded to one
period of their own clock (889 ps or 800 ps by grade, and 5 ns, 10 ns in
shift) without a hold check.

The counting stage beyond the hit link must keep to the interface
datasheet's rule for its first hit credit after the core reset (section
1.1). After the core reset the banks clear their tables for 256 core cycles,
during which ``ev_ready`` stays low.

5 Port budgets
==============

The top's budgets are listed below. They are external delays, counted from
the mean clock arrival at the port registers, with a minimum of zero, so the
block closes its own hold against a zero external delay. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. table:: Top port budgets

   ================================================ ===== ============ ============= =============
   Ports                                            Mode  Clock        Input delay   Output delay
   ================================================ ===== ============ ============= =============
   ``ev_*``, 1.125 GHz grade                        func  ``core_clk`` 356 ps        356 ps
   ``ev_*``, 1.25 GHz grade                         func  ``core_clk`` 320 ps        320 ps
   ``hit_*``, 1.125 GHz grade                       func  ``core_clk`` 578 ps        578 ps
   ``hit_*``, 1.25 GHz grade                        func  ``core_clk`` 520 ps        520 ps
   ``reg_*``                                        func  ``mgmt_clk`` 2.5 ns        2.5 ns
   ``scan_in`` and ``scan_out`` 0 to 33             func  ``core_clk`` half period   half period
   ``scan_in`` and ``scan_out`` 34                  func  ``mgmt_clk`` 2.5 ns        2.5 ns
   ``scan_enable``, ``scan_mode``                   func  ``core_clk`` half period   none
   every port but the resets                        shift own clock    5 ns          5 ns
   ================================================ ===== ============ ============= =============

The event link, hit link and register port budgets are the specification's
limits. The constraints derive them from the grade's period at 40% and 65%,
and round the 1.125 GHz event link up to 356 ps, 1 ps above the limit. The
hit link leaves 284 ps inside the block at 1.125 GHz and 253 ps at 1.25 GHz,
so its outputs come straight from flops at the east edge, and ``hit_credit``
goes straight into a flop. In functional mode ``scan_enable`` and
``scan_mode`` are held low by case analysis, which also holds both ends of
every scan chain low. Every budget was met at sign-off in runs 52 and 54.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V to 0.77 V over
the corners. The top's supply pins are its M9 straps, which run north to
south over the whole die. Its M8 straps run east to west across every bank,
with a via stack down to every bank M5 strap of the same net that they cross.
The M8 and M9 straps are 2 um wide, M8 at a pitch of 10 um per net and M9
at 6 um per net. Runs 16 and 17 had 1.6 um straps at 10 um.

The grid is fed from bumps on M9. The model of the specification (section 8)
places the bumps of each rail 45 um apart, with the VSS array offset by half
a pitch from the VDD array in both directions, and lets each bump's pad,
16 um across, feed every M9 strap of its net beneath it. The top's drop is
computed with this model, so the chip's bumps must be at least as dense on
both rails and land on the M9 straps.

The static IR drop limit of 2% per rail is shared between the levels, since
their drops add. The shares and the figures are listed below.

.. table:: Static IR drop

   ===== ===== ============================ ===========================
   Level Share Feed points                  Drop (run)
   ===== ===== ============================ ===========================
   bank  0.5%  the top's via stack landings 0.47%, 3.3 mV (51)
                on the bank's M5 straps
   top   1.5%  bumps 45 um apart on M9      0.98% (52)
   ===== ===== ============================ ===========================

The power at the workload was 39.3 mW per bank, of which 37.8 mW is the
SRAM power that the requirements state (5 mW per 64x256 and 256x64, 2 mW
per 128x64), in run 51, and 316.6 mW in the top's sign-off in run 52. Both
figures are estimates. The 1.25 GHz grade shares the budget as 0.6% in the
bank and 1.4% at the top, and scales the SRAM figures with the clock (5.56
and 2.22 mW). Its figures are in section 12.

7 Layers
========

The routing layers of each level are listed below.

.. table:: Layers

   ========= ===== ==================================================
   Layers    Level Use
   ========= ===== ==================================================
   M1, M2    both  standard-cell rails
   M2 to M5  bank  signals (clock on M3 to M5), SRAM pins on M4
   M5        bank  supply straps and pins
   M2 to M7  top   signals in the bands, channels and spine
   M6, M7    top   signals across the banks, pins
   M8        top   power straps across the banks
   M9        top   power straps and supply pins
   ========= ===== ==================================================

Each level's abstract closes every layer that the level uses over its whole
outline. The top routes over the banks on M6 to M9 alone, and the chip
reaches the top only at its pins, since the top uses every layer up to M9.

8 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/`` from each level's final layout, and then checks them.
``make handoff-check`` checks the folders as they stand, and
``make handoff-check-bad`` shows the check failing on a folder with faults.
The files of one level are listed below.

.. table:: Hand-off views of one level

   =========================== =========================================================
   File                        Contents
   =========================== =========================================================
   ``LEVEL.gds``               layout, the top with the banks' own GDS merged in
   ``LEVEL.lef``               abstract with pins, supply pins and obstructions
   ``LEVEL_ss.lib``            timing model at SS, 0.63 V, 100 C
   ``LEVEL_tt.lib``            timing model at TT, 0.70 V, 25 C
   ``LEVEL_ff.lib``            timing model at FF, 0.77 V, 0 C
   ``LEVEL.v``                 final netlist without supply pins, fill and taps
   ``LEVEL.spef``              extracted parasitics of the level's own nets
   ``LEVEL_func.sdc``          functional constraints as read on the final layout
   ``LEVEL_shift.sdc``         scan shift constraints as read on the final layout
   ``MANIFEST.txt``            commit, source layout, and the SHA-256 of every file
   =========================== =========================================================

The kit has one set of extraction rules, so a single SPEF serves every
timing corner. The top's SPEF holds only its own nets, and each bank
instance takes the bank's SPEF. Each Liberty view is written in a session
with its corner alone, from the functional constraints without their
driving cells, with the extracted parasitics and propagated clocks. The
constraints are written out whole, with the port budgets resolved against
the layout's clock tree, so they need no other file. The top's Liberty
views leave out the bounds between the two clocks, because a timing model
cannot hold an exception with ``-to``. They only concern paths inside the
top, which its own sign-off times. The SRAMs are empty cells of their own
name (``fakeram7_64x256``, ``fakeram7_128x64``, ``fakeram_256x64``) in the
GDS, because the kit gives them as LEF alone.

The check fails when a view is missing or empty, when a Liberty view has no
cell of the design's name, a LEF no macro of it, a GDS no structure of it, a
netlist has supply ports, or the manifest does not match the files. The
views of both levels and both revisions, written from the layouts of runs 51
to 54 by ``make handoff HANDOFF_LEVELS="lookup_bank range_indexer
lookup_bank_eco range_indexer_eco"``, passed it with no fault.

9 Estimates
===========

The SRAMs have typical-only timing views, which serve every corner with a
10% derate on their delays. Every path that starts or ends at an SRAM
(the node, pointer and list reads, and the update writes) is therefore an
estimate at every corner, in the bank's sign-off, in its Liberty views, and
in the top's timing through them. The SRAM power is the requirements' figure,
not a model, so the power and the IR drop are estimates too.

The top is timed against the banks' Liberty views and routed against their
abstracts. Its own sign-off figures rest on those views. The flat timing of
both levels (``make flat-timing``, run 52) links every bank copy with its own
parasitics. On paths that touch no top port it found setup met by 19.8 ps at
SS and hold by 8.4 ps at FF.

10 Scan
=======

Every flop is a scan flop, and every clock gate opens in shift through
``scan_enable``. The chains are
listed below.

.. table:: Scan chains

   ========== ================================== ============ =====================================
   Top chain  Runs through                       Clock        Length
   ========== ================================== ============ =====================================
   0 to 31    bank b chain c, as chain 4b + c    ``core_clk`` 1,656 flops (run 51)
   32, 33     the top's core flops               ``core_clk`` 2,410 and 2,411 flops (runs 127, 128)
   34         the top's management flops         ``mgmt_clk`` 88 flops (runs 127, 128)
   ========== ================================== ============ =====================================

No chain mixes clocks, and no chain ends on a synchronizer's first stage. The
test ports are listed below.

.. table:: Scan ports and modes

   =============== ======================= ===============================
   Port            Functional (``func``)   Scan shift (``shift``)
   =============== ======================= ===============================
   ``scan_enable`` held low                high, every scan mux on SI
   ``scan_mode``   held low                high, resets bypass their
                                           synchronizers
   ``scan_in``     ignored                 chain inputs, 35 bits
   ``scan_out``    no meaning              chain outputs, 35 bits
   =============== ======================= ===============================

Both clocks run at 100 MHz in shift. ``make LEVEL-scan-flush`` shifts a
pattern through every chain of a level's final netlist, and did so for both
levels of both revisions at both grades on the layouts of runs 125 to 132.
Bank chain c runs from ``scan_in[c]`` to ``scan_out[c]`` of the bank, and
the ECO revision's four counter flops join bank chain 1, which then holds
1,660 flops. Capture and test patterns are not
part of this delivery.

11 Base and ECO revisions
=========================

Both revisions are handed off with the same ports, pins, outline, clocks and
constraints. The ECO revision adds a 4-bit counter to each bank, which
forces a waiting update into the next cycle after 16 consecutive cycles in
which it lost its SRAM to a lookup, and stalls that bank for that cycle. An
SRAM access then completes within 17 core cycles in the bank's pending
register under any traffic (a commit's ``bus_pending`` falls by edge 18, a
read is acknowledged by edge 19), and an event that meets forced cycles
leaves its last hit within 16 cycles. The rules are given in the section ECO
revision of the specification (Range-Predicate Indexer: Specification) and
of the interface datasheet. The ECO bank adds 30 cells to the base bank's
routed layout (run 53), and its timing differs by a few ps (hold +6.7 ps
against +6.9 ps at FF, setup +30.5 ps at SS in both). At 1.25 GHz the ECO
bank adds 48 cells (run 84), with setup +22.3 ps and hold +10.7 ps. The top's
layout is the same in both revisions.

The ECO revision's views come from the same rules under the level names
``lookup_bank_eco`` and ``range_indexer_eco``, with
``make handoff HANDOFF_LEVELS="lookup_bank_eco range_indexer_eco"``. Their
cells, macros and modules keep the names ``lookup_bank`` and
``range_indexer``, so one revision replaces the other in the chip.

12 Speed grades
===============

The block comes in two speed grades, at a core period of 889 ps (1.125 GHz)
and 800 ps (1.25 GHz), each in the base and the ECO revision. Both grades
have the same RTL, outlines, pins, layers and port protocols, and the same
behaviour at every port, cycle for cycle, so that one replaces the other in
the chip with no change but the core clock. Only the port budgets that
follow from the period differ (section 5). The views of the 1.25 GHz grade
are written by ``make GRADE=1250 handoff HANDOFF_LEVELS="lookup_bank
range_indexer lookup_bank_eco range_indexer_eco"`` into
``build/grade_1250/handoff/LEVEL/``, under the same level, cell and module
names.

The sign-off figures of both grades are listed below.

.. table:: Sign-off figures by grade

   ====================== ========================= ========================= ==============
   Figure                 1.125 GHz                 1.25 GHz                  Runs
   ====================== ========================= ========================= ==============
   Bank setup, hold       +30.1 ps, +8.7 ps         +22.3 ps, +10.8 ps        125, 126
   ECO bank setup, hold   +30.1 ps, +6.4 ps         +22.3 ps, +10.7 ps        129, 130
   Top setup, hold        +9.5 ps, +7.7 ps          +19.5 ps, +8.1 ps         127, 128
   Port register skew     bank 7.0, top 22.6 ps     bank 8.7, top 9.3 ps      125 to 128
   Bank power             39.43 mW                  43.64 mW                  125, 126
   Top power              317.89 mW                 351.95 mW                 127, 128
   Static IR drop         0.47%, 0.985%             0.521%, 1.091%            125 to 128
   ====================== ========================= ========================= ==============

The sign-off command judges power and IR drop of both grades on the same
workload at each grade's own period. Drops are the worse rail of the bank,
then the top.
