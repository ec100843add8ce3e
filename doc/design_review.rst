.. ===========================================================================
.. design_review.rst  Review findings and how each is covered
.. ===========================================================================

===============================
Range-Predicate Indexer: Review
===============================

1 First review
==============

The plan was reviewed once by reading, before any design work, for faults in
ordinary operation, at limits, at errors and at mode changes, and against the
budgets. Each finding is listed below with its failing case, its severity,
the fix now in the specification, and the test or run that covers it.

.. table:: Findings of the first review

   ===== ======== ============================================ ============================================ ==========================================
   ID    Severity Failing case                                 Fix                                          Covered by
   ===== ======== ============================================ ============================================ ==========================================
   DR-1  serious  Four-entry bank queue with a four-edge       Both credit loops are five edges and both    Bench run ``workload``:
                  credit loop runs dry on the fifth event at   buffers hold six entries (specification      ``events_per_cycle`` on RTL
                  full rate once any retiming flop is added    section 5.2)
   DR-2  serious  A list write that never wins its SRAM under  SRAM writes are posted with a pending bit    Bench run ``updates``
                  traffic holds ``reg_ack`` low, so the        per bank; SRAM reads are made with lookups
                  enable bit cannot be cleared                 disabled (interface section 4.3)
   DR-3  serious  Hit credits granted during bank              Credits count from the third ``core_clk``    Bench run ``core_reset``
                  initialization are lost and the link hangs   edge after ``core_rst_n`` rises, or the
                                                               fourth, and the counting stage grants none
                                                               before the fourth (interface section 1.1)
   DR-4  serious  One stall register either livelocks a        Front hold and full hold (specification      Bench run ``multiword``; pipeline model
                  multi-word list or overflows the hit FIFO    section 3.4)
   DR-5  serious  After a management reset the next request    Core side accepts only when idle with done   Bench run ``mgmt_reset``
                  takes the old access's acknowledge           low; abandoned access ends silently
   DR-6  serious  A handshake output stays high in the cycle   Both resets are synchronized on assertion    Bench runs ``core_reset`` and
                  a reset arrives and a transfer is lost       as well as on release, and every output      ``mgmt_reset``
                                                               comes from a flop. ``ev_ready``,
                                                               ``hit_valid`` and ``reg_ack`` fall just
                                                               after the third edge of their clock, and a
                                                               transfer up to that edge is taken
                                                               (interface section 1)
   DR-7  serious  A 120 um bank exceeds 52% utilization after  Outline from the routed cell area at RTL     Utilization script, first full pass
                  scan, hold buffers and layout growth         freeze, about 126 um
   DR-8  serious  The drop along the bank's M5 between via     Top M8 straps at 10 um or less with a stack  Sign-off ``ir`` items at both levels
                  landings falls in neither level's IR share   at every M5 crossing; bank fed at landings
   DR-9  minor    Latency counted as 13 edges                  Counted as 14 against the limit of 16        Bench run ``workload``:
                                                                                                            ``latency_cycles``
   DR-10 minor    A lagging bank lets an empty beat leave      A beat leaves only with an ID or as the      Scoreboard check on every beat
                  that is not the last                         last beat
   DR-11 minor    Node rows committed on the unused word 7     Commit on word 6, bits 255 to 224 zero       Bench run ``tables``
   DR-12 minor    Banks leave reset a cycle after the top, so  Initializing flag resets to one              Bench run ``core_reset``
                  an early write is erased
   ===== ======== ============================================ ============================================ ==========================================

2 Second review
===============

A second reading of the plan against the requirements gave three more cases.
Each was checked against the design as it then stood.

.. table:: Findings of the second review

   ===== ======== ============================================ ============================================ ==========================================
   ID    Severity Failing case                                 Outcome                                      Covered by
   ===== ======== ============================================ ============================================ ==========================================
   R2-1  serious  The hit link's output budget seems to leave  Does not hold. Port budgets count from the   Top placed timing of ``hit_`` outputs;
                  out the clock tree's insertion delay, which  mean clock arrival at the port registers,    sign-off ``clocks`` item on port
                  would leave about 84 ps for clock-to-output  so the tree's latency is not in the budget.  registers
                                                               The ``hit_`` flops sit at the east edge and
                                                               are held within 30 ps of the mean arrival
   R2-2  serious  A management reset during a waiting SRAM     Holds for a design that accepts on the       Bench run ``mgmt_reset``
                  read, then a new write, loses or corrupts    request's rise. The core side accepts on the
                  the write                                    request level when idle with done low and
                                                               captures address and data then
   R2-3  serious  A second SRAM access to a bank with a        Holds. The software rule now covers writes:  Bench run ``updates``
                  pending write blocks the port under traffic  read ``PENDING`` clear, or clear
                                                               ``LOOKUP_EN``, before the next SRAM access
                                                               (interface section 4.3)
   ===== ======== ============================================ ============================================ ==========================================

3 ECO revision
==============

The ECO revision (specification section 12, interface section 8) changes how
updates and lookups share the bank's SRAMs, so it was reviewed in the same
way. Its cases were worked cycle by cycle through the loss counter, the
holds, the input queue's credit loop and the register port, and checked
against the base sections that they rely on. Two faults were found.

.. table:: Findings of the ECO review

   ===== ======== ============================================ ============================================ ==========================================
   ID    Severity Failing case                                 Fix                                          Covered by
   ===== ======== ============================================ ============================================ ==========================================
   E-1   minor    Two forced cycles in one bank within one     The bound is 15 edges after one forced       ECO bench run ``eco_stall``: one forced
                  burst at one event a cycle. The spare entry  cycle and 16 after a second one in the same  cycle in a fresh burst gives 15, repeated
                  of the six-entry input queue absorbs the     burst, which meets the limit with no         commits to one bank give at most 16
                  first, so ``ev_ready`` stays high and every  margin. ``ev_ready`` falls for one cycle
                  later event of the burst leaves at 15 edges. only at the second (specification section
                  The second holds the queued events a further 12.4, interface section 8.3)
                  cycle, to 16 edges, where both documents
                  give 15
   E-2   minor    Specification section 10 stalls with the     Sections 10 and 11 state the provision and   Text only. The behaviour is covered by
                  front hold alone for a node or pointer       the model runs without a hold rule of their  ECO bench run ``forced_stall``
                  update and changes the SRAM selects, and     own and refer to section 12 for the holds
                  section 11 gives a model failure as the      and the reason for both
                  reason for both holds. Section 12 sets both
                  holds for every SRAM, keeps the base selects
                  and puts that failure down to the model
   ===== ======== ============================================ ============================================ ==========================================
