.. ===========================================================================
.. interface.rst  Ports, registers and ordering rules
.. ===========================================================================

=============================================
Range-Predicate Indexer: Interface Datasheet
=============================================

The range-predicate indexer (``range_indexer``) takes one market-data event a
cycle on its west link, looks up each of its eight 32-bit attributes in its own
lookup bank (``lookup_bank``), and sends the IDs of every matching range
predicate in event order on its east link. Software loads the tables through a
register port on the south edge. This document gives everything that is seen
at the ports and registers of both levels, so that a testbench can be written
from it alone.

1 Clocks and resets
===================

The design has two clocks and two resets. The clocks are asynchronous to each
other.

.. table:: Clocks and resets

   ============== ===== =========================================================
   Port           Dir   Description
   ============== ===== =========================================================
   ``core_clk``   in    Core clock, 1.125 GHz (889 ps); 100 MHz in shift
   ``mgmt_clk``   in    Management clock, 200 MHz (5 ns); 100 MHz in shift
   ``core_rst_n`` in    Core reset, active low, asynchronous to ``core_clk``
   ``mgmt_rst_n`` in    Management reset, active low, asynchronous to ``mgmt_clk``
   ============== ===== =========================================================

Each reset pin is sampled by a synchronizer of two flops on its own clock, on
assertion as well as on release, and acts on its own domain only. A domain
therefore enters and leaves reset at a rising edge of its clock, and every
output changes only just after a rising edge of its own clock, during a reset
too. ``scan_mode`` bypasses the synchronizers. The resets may be asserted in
any order and at any time, and either may be asserted alone.

The edges of a reset are counted on its own clock, from edge 1, the first
rising edge after the pin changes. A change within the setup and hold window
of the synchronizer's first flop before edge 1 can be taken one edge later,
and every edge of that reset given below then moves one edge later. The edges
are listed below.

.. table:: Reset edges

   ==== =============================================== ===========================================
   Edge Reset pin falls                                 Reset pin rises
   ==== =============================================== ===========================================
   1    The synchronizer takes the low level            The synchronizer takes the high level
   2    The synchronized reset is low                   The synchronized reset is high
   3    The domain's top flops take the reset, and its  The domain's top flops leave reset
        outputs fall just after this edge
   4    A neighbour first samples the outputs low.      Each bank leaves reset
        Each bank takes the core reset
   ==== =============================================== ===========================================

Each reset must be held low for at least three periods of its own clock. A
shorter pulse is not allowed. The synchronizer flops have no reset, so after
power-up the outputs of a domain are undefined until the third rising edge of
its clock with the reset low. At power-up each reset must therefore be held
low for at least three rising edges of its clock with the clock running.

1.1 Core reset
--------------

``ev_ready``, ``hit_valid``, ``hit_last`` and ``hit_count`` fall together
just after edge 3 of the core reset, so the neighbours first sample them low
at edge 4. From edge 3 until every bank has finished its initialization, the
following holds.

* ``ev_ready`` is low, so no event is accepted.
* ``hit_valid`` is low, and ``hit_last`` and ``hit_count`` are zero.
* A register request is not acknowledged. A request that is pending when the
  core reset is released is performed after initialization.

Up to edge 3 both links work as usual. A transfer completed at edge 1, 2 or 3
meets the outcome listed below.

.. table:: Transfers at the first edges of the core reset

   ========================================== ==============================================
   Transfer at edge 1, 2 or 3                 Outcome
   ========================================== ==============================================
   Event (``ev_valid`` and ``ev_ready`` high) Taken by the indexer, then lost with the rest
                                              of the in-flight state, so it gives no beat
   Beat (``hit_valid`` high)                  A whole beat, which the counting stage takes
                                              as usual
   Credit (``hit_credit`` high)               Lost when the counter clears at edge 3
   ========================================== ==============================================

All events in flight, all table contents, the lookup enable bit, the credit
counter and the sticky overflow bit are lost at edge 3, and each bank takes
the reset at edge 4. After the release each bank clears every table entry
(section 4.4), which takes 256 core cycles plus the synchronizer delay. Once
the last bank has finished, ``ev_ready`` rises when lookups are enabled, and
the first register request is taken.

The top leaves reset at the third ``core_clk`` edge after ``core_rst_n``
rises, and each bank one edge later. The hit credit counter stays at zero
from edge 3 of the reset. It counts ``hit_credit`` from the third
``core_clk`` edge after ``core_rst_n`` rises, or the fourth if the rise falls
within the synchronizer's setup and hold window, during initialization too.
A credit sampled at an earlier edge is dropped. The counting stage grants no
credit before the fourth ``core_clk`` edge after ``core_rst_n`` rises at the
indexer's pin.

An access that the core side completed less than about two ``mgmt_clk``
cycles before edge 3 of the core reset can still be acknowledged, during the
reset or in the first ``mgmt_clk`` cycles after its release, because its
done level was already on its way to the management side. Its effect is lost
with the rest of the core state. Which of the two outcomes a request meets
when the core reset arrives close to its completion is not specified.

1.2 Management reset
--------------------

``reg_ack`` falls just after edge 3 of the management reset, so a master
first samples it low at edge 4. An access acknowledged at edge 1, 2 or 3 is
complete, and ``reg_rdata`` is valid with it. From edge 3 until the
management side leaves reset, at the third ``mgmt_clk`` edge after
``mgmt_rst_n`` rises, ``reg_ack`` is low and ``reg_req`` is ignored.

A request taken at edge 1 or 2 can still pass to the core domain before edge
3. An access that had already reached the core domain is completed there
without an acknowledge: a write is performed, and a read returns nothing. An
access that had not yet reached the core domain is dropped, so whether an
access cut by the reset is performed is free. ``reg_rdata`` can load at edge
3, the edge at which ``reg_ack`` falls, and holds from then until the next
acknowledge.

The first request after the release is taken normally, even while the
abandoned access is still waiting for its SRAM cycle. It is then performed
after the abandoned one, and its own acknowledge and read data are returned.
Events and hits are not affected. A master that holds ``reg_req`` high across
a management reset makes a new request at the release, so a write can then
be performed twice.

2 Top ports
===========

The top ports are listed below. Every transfer is sampled on the rising edge
of its clock.

.. table:: Top ports (``range_indexer``)

   ================== ===== ===== ======= ===== =========================================
   Port               Dir   Width Clock   Edge  Description
   ================== ===== ===== ======= ===== =========================================
   ``ev_valid``       in    1     core    west  Event valid
   ``ev_ready``       out   1     core    west  Event accepted when both are high
   ``ev_tag``         in    16    core    west  Event tag, returned with its hits
   ``ev_attr_valid``  in    8     core    west  Attribute i is present
   ``ev_attr``        in    256   core    west  Attribute i in bits 32i+31 to 32i
   ``hit_valid``      out   1     core    east  Beat valid
   ``hit_last``       out   1     core    east  Last beat of its event
   ``hit_tag``        out   16    core    east  Tag of the beat's event
   ``hit_count``      out   4     core    east  IDs in the beat, 0 to 8
   ``hit_id``         out   128   core    east  ID lane j in bits 16j+15 to 16j
   ``hit_credit``     in    1     core    east  One credit returned per cycle
   ``reg_req``        in    1     mgmt    south Request, four-phase
   ``reg_write``      in    1     mgmt    south Write when high, read when low
   ``reg_addr``       in    16    mgmt    south Word address
   ``reg_wdata``      in    32    mgmt    south Write data
   ``reg_ack``        out   1     mgmt    south Acknowledge
   ``reg_rdata``      out   32    mgmt    south Read data, valid while ``reg_ack`` is high
   ``scan_enable``    in    1     none    south Scan shift enable
   ``scan_mode``      in    1     none    south Test mode, bypasses the reset synchronizers
   ``scan_in``        in    35    chain   south Scan chain inputs
   ``scan_out``       out   35    chain   south Scan chain outputs
   ================== ===== ===== ======= ===== =========================================

In functional operation ``scan_enable`` and ``scan_mode`` are held low.
``scan_out[31:0]``, the banks' chains, are then held low, and
``scan_out[34:32]`` show the last flops of the top's own chains and are of
no meaning.

2.1 Event link
--------------

An event is accepted on a rising edge of ``core_clk`` at which ``ev_valid``
and ``ev_ready`` are both high. ``ev_ready`` comes straight from a flop and
does not depend on ``ev_valid`` in the same cycle. It is high only when all
of the following hold:

* the lookup enable bit is set and no bank is initializing,
* every bank's input queue has a free entry,
* the tag FIFO (32 entries) has a free entry.

An absent attribute (``ev_attr_valid`` bit low) matches no predicate in its
bank, and its value is ignored. An event with no attribute present still
produces its beat.

2.2 Hit link
------------

The hit link sends beats. Every accepted event produces one or more beats, and
the last carries ``hit_last``. An event with no hits produces exactly one beat,
with ``hit_count`` zero and ``hit_last`` set. A beat is sent only if it
carries at least one ID or is its event's last beat. A beat never holds IDs
of two events. The IDs fill lanes 0 to ``hit_count`` - 1, and the lanes above
are zero. Beats of different events leave in the order in which the events
were accepted. Within an event the IDs appear in bank order (bank 0 first),
and within a bank in the order of section 4.2. Where an event's IDs are cut
into beats is not specified.

The top holds a credit counter of six bits. A beat is sent only while the
counter is above zero, and each beat takes one credit. ``hit_credit`` high in
a cycle returns one credit. A credit that would take the counter past 63 is
dropped and sets the sticky ``CREDIT_OVERFLOW`` bit of the status register.
At one event a cycle, a counting stage that returns each credit R cycles
after the beat's ``hit_valid`` needs at least 4 + R credits in use. The
counter is cleared by the core reset, and the first credit that the counting
stage may grant after it follows the rule of section 1.1.

``hit_valid``, ``hit_last``, ``hit_tag``, ``hit_count`` and ``hit_id`` come
straight from flops at the east edge. While ``hit_valid`` is low,
``hit_last`` and ``hit_count`` are zero, during a core reset too, and
``hit_tag`` and ``hit_id`` hold their last values.

2.3 Register port
-----------------

The register port uses a four-phase handshake on ``mgmt_clk``. The master
holds ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable while ``reg_req``
is high. The top raises ``reg_ack`` when the access has completed, and
``reg_rdata`` is valid while ``reg_ack`` is high. The master then drops
``reg_req``, the top drops ``reg_ack`` one or two ``mgmt_clk`` cycles later,
and the master raises ``reg_req`` again only after ``reg_ack`` has fallen.
``reg_ack`` and ``reg_rdata`` come straight from flops. ``reg_rdata`` is zero
after a write, and holds its value while ``reg_ack`` is low, except at a
management reset (section 1.2). Only one access is outstanding. Unmapped
reads return zero, and unmapped writes are ignored.

An access to a top register or a flop table is acknowledged within about 16
``mgmt_clk`` cycles. An access to an SRAM region can wait longer, as section
4.3 gives.

3 Top registers
===============

Addresses are 16-bit word addresses. Bits 15 to 12 select the region: 0x0 is
the top, 0x8 to 0xF are banks 0 to 7, and the other values are unmapped. The
top registers are listed below. They are never delayed by lookups.

.. table:: Top registers

   ======= ========= ====== ========================================================
   Address Name      Access Fields
   ======= ========= ====== ========================================================
   0x0000  ID        RO     0x5250_4931
   0x0001  CONTROL   RW     Bit 0 ``LOOKUP_EN``, reset 0; other bits read as zero
   0x0002  STATUS    RO/W1C Bits 7 to 0 ``PENDING`` (bank b has a posted write);
                            bits 15 to 8 ``INIT`` (bank b is initializing);
                            bit 16 ``CREDIT_OVERFLOW``, sticky, cleared by writing 1
   0x0003  CREDITS   RO     Bits 5 to 0, the hit credit counter
   ======= ========= ====== ========================================================

A read of STATUS never returns an ``INIT`` bit set, since requests wait for
initialization. The bits stay in the register for the scan view.

Clearing ``LOOKUP_EN`` drops ``ev_ready`` before the write's ``reg_ack``
rises. Events already accepted are looked up and their hits are sent. A
write of 1 to ``CREDIT_OVERFLOW`` in the same cycle as a new dropped credit
leaves the bit set.

4 Bank tables and accesses
==========================

4.1 Tree
--------

Each bank holds a three-level 8-ary boundary tree. The root has seven
boundaries. Eight second-level nodes and 64 third-level nodes have seven
boundaries each. At each node the slot taken is the number of its seven
boundaries that are less than or equal to the key, compared as unsigned
32-bit values. This is defined for unsorted boundaries too. The root slot r
selects second-level node r, and its slot s2 selects third-level node
8r + s2, whose slot is s3.

Every visited slot has a 16-bit list pointer: the ID count n (bits 15 to 8)
and the base word address (bits 7 to 0). A list of n IDs fills ceil(n/4)
words of its level's list SRAM from the base, wrapping at 256, with ID k in
lane k mod 4 of word base + k div 4 (lane 0 in bits 15 to 0). Lanes beyond
the count are ignored. The root slot r uses root pointer r and list level 1.
The second-level slot uses second-level pointer 8r + s2 and list level 2. The
third-level slot uses third-level pointer slot s3 of node 8r + s2 and list
level 3.

4.2 Hit order in a bank
-----------------------

An event's hits in one bank are the IDs of its three lists. The lists are
read in beats. Beat w holds word w of each level's list, for w from 0 to
W - 1, where W is the largest word count of the three (at least one). The
IDs of a beat appear in level order (level 1 first) and, within a level, in
lane order. So with counts of 6, 1 and 0, the order is L1 IDs 0 to 3, L2 ID
0, then L1 IDs 4 and 5.

4.3 Bank address map
--------------------

Bank b occupies addresses 0x8000 + 0x1000 b to 0x8FFF + 0x1000 b. Its local
addresses (bits 11 to 0) are listed below. Every word holds 32 bits, and
16-bit fields lie in bits 15 to 0 and read their upper bits as zero.

.. table:: Bank address map (local word address)

   =============== ============================================ =======
   Local address   Contents                                     Kind
   =============== ============================================ =======
   0x000 to 0x006  Root boundary k                              flop
   0x008 to 0x00F  Root pointer r (16 bits)                     flop
   0x040 to 0x07F  Second-level node r boundary k at 8r + k     flop
   0x080 to 0x0BF  Second-level pointer 8r + s2 (16 bits)       flop
   0x200 to 0x3FF  Node SRAM row n, word k at 8n + k            SRAM
   0x400 to 0x4FF  Pointer SRAM row p, half h at 2p + h         SRAM
   0x800 to 0x9FF  List level 1 row m, half h at 2m + h         SRAM
   0xA00 to 0xBFF  List level 2 row m, half h at 2m + h         SRAM
   0xC00 to 0xDFF  List level 3 row m, half h at 2m + h         SRAM
   =============== ============================================ =======

Word 7 of a second-level node (local 0x040 + 8r + 7) and word 7 of a node SRAM
row are unmapped. Word 7 of a node SRAM row lies in an SRAM region, so an
access to it waits for a pending write like any other. The node SRAM row n holds third-level node n, with boundary
k in bits 32k+31 to 32k and bits 255 to 224 zero. The pointer SRAM row p
holds slots 4(p mod 2) to 4(p mod 2) + 3 of node p div 2, with slot s in lane
s mod 4. Half 0 of a 64-bit row is bits 31 to 0.

Flop tables are read and written directly. A write takes effect in the cycle
after the bank receives it.

SRAM rows are written through the bank's staging register of six 32-bit
words. A write to a lower word (node words 0 to 5, or half 0) fills staging
word k (0 for half 0) and writes no SRAM. A write to the last used word (node
word 6, or half 1) writes the whole row in one SRAM cycle, from the staging
words below it and the write data. The row address of a lower-word write is
not used. The staging register is shared by all SRAMs of the bank and is not
cleared by a commit, nor by the core reset, so software writes every lower
word of a row before its last word.

A commit is posted. It is acknowledged once it sits in the bank's
pending-write register, and the bank's ``PENDING`` bit stays set until the
SRAM has been written. A read of an SRAM row returns that row's word. It is
acknowledged after its SRAM cycle. Every access to an SRAM region, staging
words included, waits while its bank has a write pending.

An SRAM access (an update) takes a cycle in which the descent does not use
that SRAM. In this revision lookups always win, so under sustained traffic an
update waits until the traffic pauses. Software therefore follows two rules.
Before it reads an SRAM region, it clears ``LOOKUP_EN``. Before it makes a
second SRAM access to a bank, it reads that bank's ``PENDING`` bit as clear,
or clears ``LOOKUP_EN`` first. A master that breaks either rule under
sustained traffic finds the register port blocked, top registers included,
until the traffic pauses.

4.4 Initialization
------------------

After the core reset each bank writes zero to every row of its five SRAMs
(256 cycles, one row of each SRAM a cycle) and clears its flop tables, so that
every lookup then returns no hits. The bank's initializing flag is set from
the reset and falls when the last row has been written.

5 Ordering rules
================

Wherever two requests can meet on one address or resource, the outcome is
listed below.

.. table:: Outcomes where requests meet

   ======================================= ===================================================
   Case                                    Outcome
   ======================================= ===================================================
   Flop-table write against a lookup       An event accepted after ``reg_ack`` rises sees the
                                           new value. Events already accepted see either.
   Posted SRAM write against a lookup      An event accepted after ``PENDING`` reads clear sees
                                           the new row. Events in flight see either row.
   Posted SRAM write against a second      The second access waits until the write is done.
   access to the same bank                 Accesses to other banks and top registers also
                                           wait, since one access is outstanding.
   Two lower-word writes to one word       The later value is used.
   Register request against initialization The request waits until every bank is initialized.
   Credit at the limit                     At 63 credits a returned credit is dropped and sets
                                           ``CREDIT_OVERFLOW``. A beat sent in the same cycle
                                           takes one credit first, so the counter then stays
                                           at 63 and nothing is dropped. A credit and a beat
                                           meet when ``hit_credit`` is sampled high at the
                                           edge before the one after which ``hit_valid`` is
                                           high.
   Core reset alone in mid-traffic         Section 1.1. An event or beat transferred at an
                                           edge up to the one after which ``ev_ready`` and
                                           ``hit_valid`` fall is taken, and the event is lost
                                           with the in-flight state. A register request
                                           pending at the reset is performed after
                                           initialization, even if it had been performed
                                           before the reset, or, if it had completed just
                                           before the reset, acknowledged with its effect
                                           lost. Which of the two is free.
   Management reset alone                  Section 1.2. An access acknowledged at an edge up
                                           to the one after which ``reg_ack`` falls is
                                           complete. Whether an access cut by the reset is
                                           performed is free.
   First access after the core reset       The first event is accepted on the first edge at
                                           which ``ev_ready`` is high. The first register
                                           request waits for initialization.
   First access after the management reset A request raised in the first cycle after the
                                           release is taken and acknowledged.
   ``LOOKUP_EN`` cleared under traffic     Accepted events complete. No event is accepted
                                           once ``ev_ready`` has fallen.
   ======================================= ===================================================

6 Latency and rate
==================

With no back-pressure the last beat of an event leaves 14 core cycles after
the edge at which the event was accepted (limit 16). The sustained rate is
one event a cycle for events whose lists are one word long, with at most four
hits in each bank and eight in the event, while credits are available. Each
extra list word stalls its bank for one cycle. A beat takes at most one entry
of four IDs from each bank and at most eight IDs, so an event with more than
four hits in a bank, or more than eight in all, needs more than one beat, and
each further beat leaves a cycle later.

7 Bank ports
============

Each bank is a hardened partition with the ports listed below. Every bank
input and output is registered inside the bank, with only buffers between
the pin and the flop.

.. table:: Bank ports (``lookup_bank``)

   ==================== ===== ===== ===================================================
   Port                 Dir   Width Description
   ==================== ===== ===== ===================================================
   ``core_clk``         in    1     Core clock
   ``core_rst_n``       in    1     Synchronized core reset from the top, active low
   ``lookup_valid``     in    1     Event for the input queue
   ``lookup_present``   in    1     The attribute is present
   ``lookup_key``       in    32    Attribute value
   ``lookup_credit``    out   1     One input queue entry freed
   ``entry_valid``      out   1     Hit entry valid
   ``entry_last``       out   1     Last entry of its event
   ``entry_count``      out   3     IDs in the entry, 0 to 4
   ``entry_id``         out   64    ID lane j in bits 16j+15 to 16j
   ``entry_credit``     in    1     One merge buffer entry freed
   ``bus_req``          in    1     One-cycle request
   ``bus_write``        in    1     Write when high
   ``bus_addr``         in    12    Local word address
   ``bus_wdata``        in    32    Write data
   ``bus_ack``          out   1     One-cycle acknowledge
   ``bus_rdata``        out   32    Read data, valid with ``bus_ack``
   ``bus_pending``      out   1     A posted write is pending
   ``bus_init``         out   1     The bank is initializing
   ``scan_enable``      in    1     Scan shift enable
   ``scan_in``          in    4     Scan chain inputs
   ``scan_out``         out   4     Scan chain outputs
   ==================== ===== ===== ===================================================

The top sends one event to every bank on each accepted event, with
``lookup_present`` from ``ev_attr_valid``. The bank's input queue holds six
events, and ``lookup_credit`` returns one credit for each event taken from it.
The bank's output register holds a count of merge buffer credits, six after
reset, so at most six entries are ever outstanding. A credit on
``entry_credit`` at one edge can release an entry at the next edge but one.
Lanes of ``entry_id`` above ``entry_count`` are zero. Every event gives one or more
entries, and the last carries ``entry_last``. An event without hits gives one
entry with a count of zero. An entry without ``entry_last`` always holds at
least one ID, because the merge would otherwise wait on it for ever.
While ``entry_valid`` is low, ``entry_last``, ``entry_count`` and ``entry_id``
hold the values of the last entry, and the output register's clock is gated
off. The core reset sets ``entry_last`` and ``entry_count`` to zero, and
``entry_id`` is undefined until the first entry.

The bus carries one access at a time. ``bus_addr``, ``bus_write`` and
``bus_wdata`` are valid with ``bus_req``, and the bank answers each request
with exactly one ``bus_ack`` pulse, a write included. The top sends no request
while the bank is initializing.

Bank chain c of bank b is top chain 4b + c. Chains 32 and 33 are the top's
core chains, and chain 34 is its management chain.

8 ECO revision
==============

The ECO revision has the same ports, registers and address map as the base
revision. It bounds the wait of an SRAM access under traffic. After 16
consecutive cycles in which an update lost its SRAM to a lookup, the bank
stalls its lookups for one core cycle (the forced cycle) and the update takes
its SRAM. This section lists what changes at the ports. Everything else in
this datasheet holds for both revisions.

8.1 Update latency
------------------

The edges at the bank ports for one SRAM access are listed below, counted
from the edge at which the bank samples ``bus_req`` high (edge 0), for an
access that finds no write pending. The worst case is sustained traffic whose
every lookup reads the access's SRAM.

.. table:: SRAM access at the bank ports

   ============================================ ========== ==========
   Event                                        No traffic Worst case
   ============================================ ========== ==========
   Commit: ``bus_ack``, ``bus_pending`` rises   1          1
   Commit: ``bus_pending`` falls                2          18
   Read: ``bus_ack`` with ``bus_rdata``         3          19
   Lower-word (staging) write: ``bus_ack``      1          1
   ============================================ ========== ==========

An access that finds a commit pending in its bank waits until ``bus_pending``
has fallen and then follows the table. The top's core side therefore
completes an SRAM access at most 16 core cycles later than without traffic,
and a ``PENDING`` bit stays set for at most 17 core cycles.

8.2 Software rules
------------------

The two rules of section 4.3 are not needed in the ECO revision. SRAM rows
can be read under traffic, and a second SRAM access to a bank can be made
without reading ``PENDING`` first. Traffic never blocks the register port.

8.3 Lookups
-----------

A forced cycle stalls the bank for one cycle. The hits and their order are
unchanged. The events then in the bank, and those queued behind the stall,
leave one cycle later, so an event that meets a forced cycle leaves its last
beat 15 core cycles after acceptance, and up to 16 when a second forced cycle
in the same bank falls in the same burst. ``ev_ready`` is then low for one
cycle because the bank's input queue fills. A bank has at most one forced
cycle in any 18 core cycles.

8.4 Ordering rules
------------------

The outcomes of section 5 that change, or that the ECO revision adds, are
listed below.

.. table:: Outcomes where requests meet, ECO revision

   ======================================= ===================================================
   Case                                    Outcome
   ======================================= ===================================================
   Posted SRAM write against a lookup      The write lands within 17 core cycles of its post,
                                           under any traffic. An event accepted after
                                           ``PENDING`` reads clear sees the new row. Events in
                                           flight see the old or the new row, whole, in each
                                           row they read.
   Posted SRAM write against a second      The second access waits until the write is done,
   access to the same bank                 at most 17 core cycles.
   SRAM read under traffic                 The row is returned, with the edges of section 8.1.
   Update against the core reset           A waiting update is lost with the rest of the core
                                           state. The count of lost cycles restarts from zero
                                           after initialization.
   Update against initialization           No update can wait during initialization, since
                                           requests wait for it (section 1.1), so no forced
                                           cycle occurs.
   ======================================= ===================================================
