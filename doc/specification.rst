.. ===========================================================================
.. specification.rst  Design specification of the range-predicate indexer
.. ===========================================================================

======================================
Range-Predicate Indexer: Specification
======================================

1 Design
========

The range-predicate indexer matches each market-data event against up to 255
numeric range predicates per attribute and reports the IDs of every predicate
that holds. One event carries eight 32-bit attributes. The top level
(``range_indexer``) sends attribute i to lookup bank i (``lookup_bank``), a
hardened partition that descends a three-level 8-ary boundary tree and reads
the predicate IDs on its path from three list memories. The top merges the
eight banks' hits in event order onto a credit-based link to the
conjunction-counting stage. A trading NIC carries four indexers, one per feed
port.

The design is built in ASAP7. The main figures are listed below.

.. table:: Main figures

   =============================== ===========================================
   Item                            Value
   =============================== ===========================================
   Core clock                      1.125 GHz (889 ps) at SS, 0.63 V, 100 C
   Management clock                200 MHz, asynchronous to the core clock
   Scan shift                      100 MHz, both clocks
   Event rate                      one a cycle (one-word lists, at most four
                                   hits per bank and eight per event)
   Event to last hit               14 core cycles (limit 16)
   Banks                           8, each with five SRAM macros
   Placed cells                    about 21,700 per bank, 20,200 at the top,
                                   194,000 in all (section 7.3)
   Bank outline                    126.63 um square, 51.6% utilization
   Top outline                     2:1, 560.5 um x 280.3 um
   Routing layers                  banks M1 to M5, top M6 and M7, power M8 M9
   =============================== ===========================================

The ports, registers and ordering rules are given in the interface
datasheet (Range-Predicate Indexer: Interface Datasheet). This document gives
the structure behind them.

2 Clocks and resets
===================

2.1 Clock domains
-----------------

``core_clk`` clocks the event and hit links, every bank, the merge and the
core side of the register port. ``mgmt_clk`` clocks only the management side
of the register port. No other clock, generated clock or virtual clock is
defined in any mode. The two clocks meet only in the register port's
crossing (section 4.6).

2.2 Resets
----------

``core_rst_n`` and ``mgmt_rst_n`` each pass through a reset synchronizer of
two flops on the domain's clock, which take the pin's level on assertion as
well as on release. The synchronized reset falls two edges after the pin
falls and rises two edges after it rises, so each domain enters and leaves
reset at a clock edge. ``scan_mode`` bypasses the synchronizer, so that in
test mode the pin drives the reset directly. No flop has an asynchronous
reset, because ASAP7 has no scan flop with one. The synchronizer flops have
no reset, and every other flop has a synchronous reset or none. The
synchronized core reset is registered once more in each bank, so a bank
enters and leaves reset one cycle after the top. Its initializing flag
resets to one, which keeps the top from sending events or register requests
in that cycle.

``ev_ready``, ``hit_valid`` and ``reg_ack`` come straight from flops with a
synchronous reset, and no output of the top reaches a reset through logic.
They fall, together with ``hit_last`` and ``hit_count``, just after the edge
at which the domain's top flops take the synchronized reset, and a transfer
completed up to that edge is an ordinary transfer at the port. The edges,
the outcome of each transfer, the minimum pulse width and the power-up rule
are given in the interface datasheet, section 1.

2.3 Clock trees
---------------

Each level builds its own tree for ``core_clk`` and ``mgmt_clk``. The bank's
tree starts at its ``core_clk`` pin and reaches 6,624 flops, its clock
gates and the five SRAMs. The SRAMs are left off the tree while it is built,
since the tree builder would give them a tree of their own clocked well ahead
of the flops, and each SRAM clock pin is then driven by its own buffer beside
the nearest ungated leaf driver. The bank's tree is built to the tree
builder's 30 ps bound on skew, which the clock report holds the routed bank
to at every corner. The requirements set no limit on it, and the bound is the
builder's own, since the bank's hold paths are repaired against the skew
that is built.
With the SRAMs on buffers of their own, the routed bank of run 31 has 16.1 ps
of register skew at SS; the trial bank of run 18, with the SRAMs on the
leaves, had 47.2 ps. The bank's timing views carry the tree as a minimum and a maximum
clock tree path from ``core_clk``.

The top's tree is built in two steps. The tree builder first builds a tree
from the ``core_clk`` pin in the middle of the south edge, up the middle
channel to the spine, with each bank's clock pin as a sink that carries the
bank's own insertion delay. Its skew limit is 63 ps, the least at which its
reserve for routing leaves it room. A scripted pass then takes each group of
flops that share a leaf net, and each bank clock pin, and puts delay in
front of every group that the tree reaches more than 8 ps ahead of the latest
group, until none is. A bank pin is counted at its arrival plus the bank's
insertion delay D, the middle of the minimum and maximum clock tree paths in
the bank's timing view, so that the bank's flops and the top's are clocked
together. With L the latest arrival at the top's flops, each bank pin is
aimed at

   T = L - D

The delay goes in front of a group's own leaf driver, so that the leaf net
stays as the builder laid it. The spine's branches are mostly wire and the
bands' and banks' mostly buffers, and wire delay changes less between the
corners than buffer delay does, so a tree balanced at SS alone spread by
70 ps at FF. Each group is therefore balanced on

   A = (A_SS + k A_FF) / 2

where A_SS is its late arrival at SS, A_FF its early arrival at FF (with D
taken from the bank's SS and FF views) and k the ratio of the mean SS to
the mean FF arrival over all flops. Every stage estimates its wires from
the extraction rules, so the routed tree keeps the arrivals that it was
balanced on. The figures of the routed top, the target latencies and the
measured arrivals are given in the run records (clock report and flat
timing). Port registers, in the west and east bands, stay within the port
skew limit of 44.5 ps.

3 Bank
======

3.1 Tree and storage
--------------------

The tree has a root of seven boundaries, eight second-level nodes of seven
boundaries and 64 third-level nodes. The slot rule and the list layout are
given in the interface datasheet (section 4.1). The storage of one bank is
listed below.

.. table:: Bank storage

   ======================= ======================== ====================================
   Table                   Storage                  Contents
   ======================= ======================== ====================================
   Root                    flops                    7 boundaries, 8 pointers
   Second level            flops                    8 nodes of 7 boundaries, 64 pointers
   Third-level boundaries  ``fakeram7_64x256``      one node a row, bits 255 to 224 zero
   Third-level pointers    ``fakeram7_128x64``      four slots a row, two rows a node
   Lists, one per level    ``fakeram_256x64`` x 3   four IDs a row
   ======================= ======================== ====================================

The flop tables hold 3,168 bits. The five macros cover 4,024 um2.

3.2 Pipeline
------------

The descent is pipelined as listed below, counted in core cycles from the
edge at which the top accepts the event (edge 0).

.. table:: Bank pipeline

   ==== =========================================================================
   Edge Stage
   ==== =========================================================================
   1    Input queue write (six entries, credited by the top)
   2    Root compare, root slot and pointer registered
   3    Second-level 8:1 node read into seven comparators, node address registered
   4    Node SRAM read
   5    Third-level compare, pointer SRAM address registered
   6    Pointer SRAM read
   7    Lane select, three list addresses and counts registered
   8    Three list SRAMs read in parallel
   9    Compactor writes up to three entries into the hit FIFO
   10   Bank output register (``entry_`` ports)
   ==== =========================================================================

Each compare stage counts the boundaries that are less than or equal to the
key with seven unsigned 32-bit comparators and a population count, so the
result is defined for unsorted boundaries. The second-level stage is the
longest path of the bank: an 8:1 read of seven 32-bit boundaries from flops,
the comparators and the count. The third-level compare starts from the node
SRAM's read data, which arrives about 240 ps after the clock with the 10%
derate of its typical-only timing view.

3.3 Lists, compactor and hit FIFO
---------------------------------

The lane-select stage registers each level's base address and ID count. The
list stage reads word w of every level's list in the same cycle, so a beat
holds up to twelve IDs. The compactor packs them in level order into
ceil(n/4) entries of four IDs, up to three entries a cycle, and marks the
event's last entry. An event with no hits writes one empty end entry. Each
list word after the first stalls the bank for one cycle.

The hit FIFO holds ``HIT_FIFO_DEPTH`` entries, 32 in this design (16 were
planned and 8 to 32 allowed; the choice is recorded with the first runs).
The depth sets the hit bursts that the bank absorbs, not the sustained rate.
Its output register sends an entry only while its count of merge-buffer
credits is above zero.

3.4 Holds
---------

The stall is two registers. Each holds its stages in the next cycle, SRAM
enables included.

.. table:: Holds

   ========== ====================================== ==========================================
   Hold       Stages held                            Set by
   ========== ====================================== ==========================================
   Front      Edges 1 to 7, node and pointer SRAMs   Every stall source: extra list words and
                                                     every source of the full hold
   Full       Front stages, list word counter, list  Hit FIFO space below the watermark (and a
              SRAMs, compactor, FIFO write           forced update in the ECO revision)
   ========== ====================================== ==========================================

Extra list words set the front hold alone, so the list stage reads word w + 1
while the stages before it wait. The stage registers are clock-gated by the
holds, so each hold drives about twenty clock-gate enables rather than 600
flop enables. An SRAM's read data is unknown in every cycle that is not a
read, so a held stage keeps the result derived from its SRAM word in a hold
register loaded in the first held cycle.

3.5 Updates and initialization
------------------------------

A register-port access to an SRAM (an update) takes a cycle in which the
descent does not use that SRAM. In the base revision lookups always win.
Commits are posted into one pending-write register per bank, which holds the
target SRAM and row, and takes its data from the staging register and the
last word. Accesses to the SRAM regions wait while a write is pending, so the
staging register cannot change under a pending write.

After the core reset the bank writes zero to row k of each SRAM in cycle k
(256 cycles in all) and clears its flop tables.

4 Top
=====

4.1 Event input
---------------

The event input register at the west edge accepts an event when ``ev_valid``
and ``ev_ready`` are both high, writes its tag into the tag FIFO (32 entries)
and sends attribute i to bank i only. ``ev_ready`` is registered and is high
only when lookups are enabled, no bank is initializing, every bank's credit
counter allows one more event, and the tag FIFO has space. Each bank has a
three-bit credit counter, six after reset, which falls at acceptance and
rises on edge 4 from the bank's ``lookup_credit``. The tag FIFO is counted
the same way with 32 credits, returned when its tag is popped on edge 13.
``ev_ready`` is worked out for both values of ``ev_valid`` ahead of the edge,
so the late ``ev_valid`` only selects between them. ``ev_ready`` is driven
by its flop alone.

4.2 Merge
---------

Each bank's output register feeds a six-entry merge buffer at the merge point
in the middle of the spine, with credits back to the bank. The merge takes,
for the oldest event, at most one entry per bank in bank order. It stops
after an entry that is not its bank's end entry, at a bank with no entry yet,
or when the next entry would pass eight IDs. The beat that takes bank 7's end
entry carries ``hit_last`` and pops the tag FIFO. A beat without IDs leaves
only as its event's last beat. The merge is two stages: select on edge 12
and lane multiplexers on edge 13. The select stage keeps a bit for each bank
that has already given its end entry for the oldest event, and such a bank
counts as empty. The eight-ID limit is tested on thermometer codes of the
entry counts, which also give each entry's lane offset. The buffer is popped
at the select, and its credit returns to the bank from a flop set on edge 13,
so the bank's counter sees it on edge 14.

4.3 Hit link
------------

The east output register (edge 14) drives the ``hit_`` ports straight from
its flops. ``hit_credit`` goes straight into a flop at the east edge, and the
six-bit counter stands beside it. The counter falls by one for each beat
loaded into the output register and rises by the returned credit. The select
stage in the spine issues a beat only while the counter plus the credit in
the input flop exceeds the beats in the select and lane registers (zero to
two).

The hit link's credit loop runs from the select (edge 12) through the output
register (edge 14), the counting stage's R cycles, the credit flop and the
counter back to the select, so full rate needs 4 + R credits.

4.4 Register port
-----------------

The management side registers ``reg_req``, captures the address, write flag
and data into holding flops when it passes a request to the core side, and
passes a new request only after the synchronized done has fallen. The request
level crosses through a two-flop synchronizer. The core side accepts a
request only when it is idle with done low, and captures the held address and
data at that moment, so the crossing is qualified by the synchronized
request. It performs the access on the bank bus or at the top registers,
holds the read data, and raises done, which crosses back the same way. The
management side then captures the read data, raises ``reg_ack`` and drops its
request. If the synchronized request falls before the access completes, the
access is completed without raising done.

A management reset leaves the core side to finish the abandoned access
silently. The management side's reset synchronizer releases two ``mgmt_clk``
cycles (10 ns) after the reset, which exceeds the core side's time to drop a
done level (about four core cycles), so a new request never sees a stale
done.

5 Latency and rate
==================

5.1 Latency
-----------

The last beat of an event without back-pressure leaves after edge 14, as
listed below, against the limit of 16 edges.

.. table:: Latency from acceptance

   ======== =========================================
   Edges    Stage
   ======== =========================================
   0        Event input register (acceptance)
   1 to 10  Bank pipeline (section 3.2)
   11       Merge buffer write
   12       Merge select
   13       Lane multiplexers
   14       East output register (``hit_valid``)
   ======== =========================================

5.2 Credit loops
----------------

Both credit loops at the bank boundary are five edges long, so each buffer
holds six entries and runs at one event a cycle.

.. table:: Credit loops

   ============== ===================================================== =======
   Loop           Edges                                                 Entries
   ============== ===================================================== =======
   Input queue    top send, queue write, pop, bank credit register,     6
                  top counter
   Merge buffer   bank output, buffer write, select, credit register,   6
                  bank counter
   ============== ===================================================== =======

6 Test and power modes
======================

The design has two modes: functional (``func``) and scan shift (``shift``,
both clocks at 100 MHz). Every flop is a scan flop. Each bank has four chains and the top has two core chains and one
management chain. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. Clock gates are instantiated through a wrapper on
the kit's ICG cell, with ``scan_enable`` on the test enable, so every
register shifts in ``shift`` mode.

7 Floorplan
===========

7.1 Bank
--------

Utilization is standard cells (taps, fill and decap excluded) plus macros
over the die area. The bank is square at 52% utilization, and its
side follows from the final standard-cell area A:

   B = sqrt((4,024 um2 + A) / 0.52)

Scan flops, hold buffers on the 559 SRAM inputs and 8% to 24% growth from the
scan netlist to routing put A near 4,200 um2, so B is about 126 um, the side
of the trial runs. The outline was fixed at RTL freeze from the routed bank of
the trial side, with A = 4,305.8 um2:

   B = sqrt((4,024.0 + 4,305.8) / 0.52) = 126.57 um

taken up to 126.63 um, 469 rows of 0.27 um, which gives 51.9%. The rows start
one row above the bottom edge and end one row below the top edge, so that
both outer rails and the M5 straps that reach them lie inside the die.

All bank pins lie on the edge that faces the spine, north in the bank's own
frame. The macros sit along the south and west edges, with their pins on
their west edge on M4, so only R0 and MY are used. The first placement is
listed below.

.. table:: Bank macro placement

   ===================== =============== =========== ============================ ===================
   Macro                 Size (um)       Orientation Position                     Pins face
   ===================== =============== =========== ============================ ===================
   Node SRAM 64x256      33.25 x 46.80   MY          West edge, south corner      Channel C1
   Pointer SRAM 128x64   16.72 x 21.60   MY          West edge, above node SRAM   North logic near C1
   List SRAM level 1     16.72 x 42.00   R0          South edge, east of C1       C1
   List SRAM level 2     16.72 x 42.00   MY          0.54 um east of level 1      Channel C2
   List SRAM level 3     16.72 x 42.00   R0          South-east corner            C2
   ===================== =============== =========== ============================ ===================

The macros along the south edge take 33.25 + 3 x 16.72 = 83.41 um, so the
two channels share B - 83.41 um (about 43 um at 126 um): C1 about 22 um and
C2 20 um. The SRAMs' M4 pins and obstructions reach their edges, and M4 needs
72 nm beside wide metal, so list SRAMs 1 and 2, and the node and pointer
SRAMs, stand one row pitch (0.54 um) apart rather than abutting. The third-level comparators, the node staging register and
the node hold register sit in C1 beside the node SRAM's pins. The root and
second-level tables, the compactor, the hit FIFO and the register-bus logic
sit in the north part. Placement density within 10 um of each SRAM's enable
and address pins is kept low, so that the ECO can place there.

Global placement aims at a density of 0.60. The logic is drawn to the pins
on the north edge and to the SRAMs' pins, and the placer stops spreading
once no area is above the target, so the logic stands in two groups over the
channels and the north-west and north-east corners stay empty. A target of
0.45, near the mean density of the free rows, spread the logic into the
corners but lengthened the global routes from 290,000 to 342,000 um, and the
bank then needed 4,314 um2 of cells against 4,252 um2, 2,051 hold cells
against 1,310 and more SLVT cells, with 14.7 ps of setup slack on the routed
wires against 57.2 ps. The target stays at 0.60.

7.2 Top
-------

The top is 2:1 with the banks in two rows of four. Its width is
4B + 3c + 2e and its height 2B + s + 2m, where c is the channel between
banks (at most 10 um), e the west and east bands, s the spine and m the north
and south margins. A 2:1 outline then gives

   s = 1.5c + e - 2m

whatever B is, and a height of 2B + 1.5c + e whatever m is. With
B = 126.63 um, c = 10 um and e = 12 um the die is 560.5 um x 280.3 um. The
margins hold only the first cells behind the south pins, so they are 2 um
and the spine is 23 um. At m = 4 um the 19 um spine east of the middle
channel could not carry the nets that cross it. Each channel shrinks to the
largest multiple of the M5 pitch within 10 um (9.978 um). The bottom row is placed R0 and the
top row MX, so every bank's pins face the spine. The west band holds the
event input register and the tag FIFO, the east band the hit output register
and the credit counter. The spine holds the merge buffers, the merge and the
register bus. Register and scan pins sit on the south edge near the middle
channel.

7.3 Cell counts
---------------

The plan estimated about 23,000 cells per bank and 13,000 at the top, about
197,000 in all. With ``HIT_FIFO_DEPTH`` at 32, the routed bank holds about
21,700 placed cells, 18,100 of them from synthesis and the rest repeaters,
hold, clock and tie cells. The top synthesizes to about 11,500 cells and
places about 20,200: repeaters on the long wires of its 560 um reach (about
5,000), clock tree and balance cells (about 1,500) and hold cells (about
2,000). All levels then hold about 194,000 placed cells. In release 1.0 the
top placed 32,281 cells, of which 6,897 were noise buffers of the router's
repair and 8,643 hold cells placed on estimates that did not foretell the
routed wires. The figures of each run are in the run records.

8 Power
=======

Banks route on M1 to M5 and have their supply pins on M5. The top routes
signals on M6 and M7 and carries power on M8 and M9. Its M8 straps cross the
banks at a pitch of 10 um or less, with a via stack at every crossing of a
bank M5 strap. The static IR drop limit of 2% per rail is shared as 0.5%
inside a bank and 1.5% at the top, since their drops add. The bank's drop is
computed with its feed points at the top's via-stack landings, so the M5
segments between them count in the bank's share. The top's drop is computed
from bump feed points at a pitch of 45 um or less. Each bump's pad, 16 um
across, feeds every M9 strap of its net beneath it. SRAM power for IR is
5 mW per 64x256 and per 256x64 and 2 mW per 128x64.

The top's straps are sized from its current. At 317 mW and 0.63 V each rail
carries about 0.50 A, shared by about 78 bumps of each net over the
157,000 um2 die, so about 6.5 mA a bump. The M9 straps carry it from the
bumps. M9 reads 0.4 ohm a square in sign-off, so a strap of width w over the
22.5 um from a bump to the point half-way to the next drops

   V = (I_strap / 2) x 0.4 x 22.5 / w / 2

for a load drawn evenly along it, where I_strap is the bump's current shared
by the straps under its pad. With 2 um straps (the widest that M8 and M9
allow) at 6 um per net, a pad covers about 2.7 straps of its net, so
I_strap is about 2.4 mA and V about 2.7 mV, 0.43% of 0.63 V, within the
top's 1.5%. With 1.6 um straps at 10 um per net the same estimate gives
about 6 mV, and sign-off read 1.63% on VDD there. The M8 straps stay at
10 um per net, because each crossing of an M8 strap with a bank M5 strap of
its net carries a via stack through the top's only signal layers above the
banks. The stacks keep to six rows of cuts, so their M6 pads (0.44 um) stay
within the 640 nm width limit of M6. The two bump arrays mirror each other
about the die's centre, so neither rail has the wider margin at the edges.

9 Timing budgets
================

Every bank port is registered inside the bank, with only buffers between the
pin and the flop, so the boundary budgets split each period between the two
levels. The longest top wires (west band to banks 3 and 7, about 500 um, and
bank to merge point) are budgeted at one cycle each with repeaters. The top's
port budgets at 1.125 GHz are listed below, and section 9.4 gives those of
the 1.25 GHz grade. Budgets count from the mean clock arrival at
the port registers.

.. table:: Top port budgets

   ============== ====== ======================= =======================
   Ports          Mode   Input delay             Output delay
   ============== ====== ======================= =======================
   ``ev_``        func   355 ps                  355 ps
   ``hit_``       func   578 ps (``hit_credit``) 578 ps
   ``reg_``       func   2.5 ns                  2.5 ns
   all others     both   50% of the period       50% of the period
   ============== ====== ======================= =======================

The bank's own port budgets follow from the same split. Each bank port meets
a flop inside the bank through buffers alone, which needs one flop's
clock-to-output (about 110 ps at SS) or setup (about 35 ps), a pin buffer
(25 ps to 70 ps) and a few tens of um of wire. The top spends a whole cycle on
each bank wire: one flop and up to 500 um of repeated wire. The outside part
of each bank port is therefore 65% of the period (578 ps), which leaves the
bank 889 - 578 - 27 = 284 ps and splits the spare time about evenly. The
bank's budgets are listed below. Minimum delays are zero, so the bank closes
its own input hold. The top holds both ends of every bank chain low outside
test mode (``scan_mode`` low), so in functional mode the chain ends carry no
path from the top, and the bank gives them half the period, as in shift.

.. table:: Bank port budgets

   ==================================================== ====== ============== ==============
   Ports                                                Mode   Input delay    Output delay
   ==================================================== ====== ============== ==============
   ``core_rst_n``, ``lookup_``, ``entry_``, ``bus_``    func   578 ps         578 ps
   ``scan_in``, ``scan_out``                            func   50% of period  50% of period
   ``scan_enable``                                      func   50% of period  none
   all                                                  shift  50% of period  50% of period
   ==================================================== ====== ============== ==============

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5%
OCV on cells and nets. The SRAMs have a typical view only and are derated
10%. The hit link leaves 889 - 578 - 27 = 284 ps inside the block, so the
``hit_`` outputs come straight from flops at the east edge, and
``hit_credit`` goes straight into a flop. SLVT is at most 32% of the cells at
each level.

9.1 Repair margins
------------------

Placement and global routes are estimated from the same extraction rules as
the routed wires. The global-route estimate of a spine register's clock then
reads within 2 ps of extraction, where the layer values alone read 63 ps
late at FF. The margins that the flow asks of its repairs follow from the
remaining differences, measured on both levels of release 1.0:

- The routed wires read hold within 5 ps of the global-route estimate.
- Sign-off reads hold within 1 ps of the flow's extraction.
- Sign-off reads setup up to 23 ps slower than the flow's extraction on the
  top's longest paths (bank 7 to the west band), and up to 6 ps on others.

Hold is therefore repaired to 8 ps on the global routes and to 6 ps on the
routed wires, 1 ps above the release target of 5 ps. The repair on the
routed wires pads only the ends that miss that margin, because padding the
ends that meet it turned a port buffer into a delay cell on the top's
credit input (34 ps at SS). Setup is repaired to
10 ps on the global routes and 5 ps on the routed wires. The scan inputs of
adjacent flops meet hold by 10 to 14 ps unpadded, so they need no cell at
these margins. A chain that crosses from one clock gate's flops to another's
can meet a branch that is tens of ps later, so the top's chains take the
flops of one gate together and cross between gates once for each gate. The
top's scan inputs are buffered at their pins and drive up to 125 um of wire
to their chain gates. Sign-off read such an end 2.3 ps below the flow's
extraction in shift at FF, so these ends keep 10 ps of hold in shift.

9.2 Long wires
--------------

A repeated wire is fastest with segments of

   L = sqrt(2 (t_b + R_b C_b) / (r c))

where t_b is the buffer's own delay, R_b its output resistance, C_b its input
capacitance, and r and c the wire's resistance and capacitance per um. For
BUFx4 (RVT) at SS, t_b = 28.9 ps, R_b = 1.61 kohm and C_b = 0.51 fF. With
r = 11.9 ohm/um and c = 0.176 fF/um on M6, L is 169 um, and with 12.5 ohm/um
and 0.147 fF/um on M7 it is 180 um. A segment then costs about 110 ps, so the
500 um from the west band to banks 3 and 7 takes about 330 ps of the cycle.
The wires between a bank and the merge, 100 to 200 um, need one repeater at
most for their length. The repeaters that placement adds to them are set by
their loads (each entry bit reaches every slot of its merge buffer) and by
timing, about five to a net, so a spacing of L alone would not remove them.

9.3 Threshold flavours
----------------------

Repair takes SLVT cells where a path is short at the time. After routing,
each SLVT cell outside the clock network goes back to RVT, or else to LVT,
where every pin of the cell keeps the level's setup margin on the routed
wires: 20 ps in the bank and 30 ps at the top, whose margin covers the 23 ps
by which sign-off reads its longest paths slower. The flavours share their
footprints, so no wire changes. The ECO stage works the other way on the
routed bank: the logic cells of every path that its new gates take below
the 10 ps setup margin go to SLVT, which changes no footprint, place or wire
and counts as resized, not as added or moved.

9.4 The 1.25 GHz grade
----------------------

The 1.25 GHz grade is built from the same RTL and flow at a core period of
800 ps at SS. The constraints take the period as a variable, so every core
budget of section 9 follows from it by the same shares, while the setup
uncertainty (27 ps), the OCV, the management clock and the register port's
2.5 ns stay as they are.

The testbench takes the core period from ``+period_ns``, so each grade's
benches, coverage, mutants and power workload run at the grade's own period,
and every figure counted in cycles is the same at both. The testbench runs
the management clock at 5.001 ns, 200 ppm off its nominal 5 ns, as two
free-running oscillators would be. At 800 ps and exactly 5 ns the two clocks
would meet every 20 ns, and the register port's and the resets' crossings
would see four phases. At 5.001 ns their edges step through every
picosecond of either core period.

Each bank port keeps 65% of the period outside the bank, 520 ps, which
leaves the bank 800 - 520 - 27 = 253 ps. An output needs a flop's
clock-to-output (about 110 ps at SS) and a pin buffer (25 to 70 ps), and an
input a pin buffer and a flop's setup (about 35 ps), so 73 to 118 ps of an
output's share and 148 to 193 ps of an input's are left for the wire and the
register's clock against the mean arrival. The hit link has the same split,
with the ``hit_`` outputs taken straight from flops at the east edge and
``hit_credit`` into a flop. The event link keeps 40% outside, 320 ps, and
453 ps inside. On the routed layouts of release 1.1 at
800 ps, the bank's ports kept 27.9 ps (run 55) and the hit link 0.4 ps
(run 56), because the east output register is clocked 77.5 ps after the
early arrival of the reference register.

A top wire of one cycle has a flop at each end, so 800 - 27 - 110 - 35 =
628 ps are left for repeated wire and logic, five segments of about 110 ps
at the spacing of section 9.2. The 500 um from banks 3 and 7 to the west
band's credit counter needs three segments of 169 um on M6, 330 ps. Counted
from the bank's pin, its 520 ps then hold the three segments, the counter's
logic (136 ps in run 56) and the counter's setup with 19 ps to spare. A route
that detours to 776 um, as in run 56, needs five segments and cannot meet
the period.

The SRAMs have a typical view alone, which gives 218 ps from clock to read
data and 50 ps of setup at the inputs. With the 10% derate the read data
arrive 240 ps after the macro's clock, which leaves 800 - 27 - 240 - 35 =
498 ps for the logic behind a read, such as the third-level compare. Logic
that feeds an SRAM input from a flop has 800 - 27 - 110 - 50 = 613 ps.

The repair margins of section 9.1 and the threshold swap's margins of
section 9.3 stay in ps, since they cover differences between estimates,
extraction and sign-off that do not scale with the period. Hold does not
depend on the period, so its margins stay too. Note that the release 1.1
layouts were swapped to their margins at 889 ps. Every internal path of them
within 89 ps of the margin fails at 800 ps (63 ends in the bank and 390 at
the top, runs 55 and 56), so the grade is laid out and swapped at its own
period.

The budgets of the grade are listed below beside those of the 1.125 GHz
grade, in ps.

.. table:: Budgets of the 1.25 GHz grade

   ========================================== ========== ==========
   Budget                                     1.125 GHz  1.25 GHz
   ========================================== ========== ==========
   Core period                                889        800
   Bank port and hit link, outside (65%)      578        520
   Bank port and hit link, inside             284        253
   Event link, outside (40%)                  355        320
   Event link, inside                         507        453
   Register port                              2,500      2,500
   Scan ends and test inputs (50%)            445        400
   Core reset, maximum delay                  889        800
   Flop to flop, wire and logic               717        628
   Repeated segments of 110 ps in one cycle   6          5
   Logic behind an SRAM read                  587        498
   Logic into an SRAM input                   702        613
   Setup repair, global route and routed      10, 5      10, 5
   Hold repair, global route and routed       8, 6       8, 6
   Swap margin, bank and top                  20, 30     20, 30
   ========================================== ========== ==========

10 ECO provision
================

The ECO adds a 4-bit counter per bank. After 16 consecutive cycles in which a
waiting update lost its SRAM to a lookup, the bank stalls for one cycle and
the update takes its SRAM in that cycle. The counter reads the lookup-read
and request terms of the SRAM selects and drives the inputs of the hold
registers, so its logic sits beside the SRAM enable and address paths.
Section 12 gives the holds that it sets. Macros and the clock tree stay as they are, at
most 300 cells are added or moved per bank, and the new flops join an
existing clock-gate leaf and scan chain. The base layout keeps the
low-density area of section 7.1 for it.

11 Protocol models
==================

Two Murphi models, run by ``make model`` outside continuous integration,
check the hit ordering and the bank pipeline before sign-off relies on the
testbench alone. The runs of the base revision's models, before the ECO
patch, are listed below (Rumur, two threads). Section 12.6 gives the runs of
the patched model.

.. table:: Model runs

   ============================ ============ ======== =====================================
   Run                          States       Time     Outcome
   ============================ ============ ======== =====================================
   ``hit_order``                4,256,127    74-90 s  no error
   ``bank_pipeline_eco``        1,311,984    101 s    no error
   ``bank_pipeline_base``       959,754      129 s    update starvation only, as expected
   ``bank_pipeline_watermark5`` about 34,000 1 s      hit FIFO overflow, as expected
   ============================ ============ ======== =====================================

The hit-order model has two banks with two-entry merge buffers, two IDs an
entry and a beat limit of three, a two-entry tag FIFO and a hit link limited
to three credits. It checks credit conservation, the sticky bit, that every
ID arrives once in bank order, that no beat mixes events, that only the last
beat may be empty, event order and freedom from deadlock. It leaves out the
bank input queues, the inside of the banks, the two merge stages and the
output register (folded into one beat register), wire delays and resets.

The pipeline model takes one rule a clock edge over edges 1 to 9, with the
SRAM outputs unknown after every edge that did not read them. It checks that
no stage takes unknown data or another event's or word's data, that no SRAM
serves a lookup and an update at one edge, that the FIFO and queue never
overflow, that every list word reaches the compactor once and in order, and,
in the ECO revision, that an update gets its SRAM within the loss limit plus
one edge. To stay under five minutes it has a three-entry input queue on a
three-edge credit loop (the design has six on five), a loss limit of 4 (16),
at most two words a list, an eight-entry FIFO, and interchangeable list
levels. It leaves out the IDs themselves, the tree compares and table
contents, flop-table writes, the staging register, bus read data,
initialization and resets.

The rules that the models settled are listed below.

* A beat is formed only if it carries an ID or is its event's last beat.
  Otherwise the merge takes nothing in that cycle and waits. The next beat
  starts at the bank where the previous one stopped.
* An empty end entry never passes the ID limit, so it is always taken when
  reached. An entry that is not an end entry holds at least one ID.
* Both holds are registers: a source seen in one cycle sets the register at
  the next edge, which holds the stages at the edge after.
* The extra-word hold is computed from the lane-select stage's own counts for
  the event that stage 7 loads. Taken from the registered stage 7 it is a
  cycle late and skips a word.
* With the watermark compared against the FIFO count before the edge, six
  free entries is the smallest safe watermark for three writes a cycle and a
  hold one cycle late. The bank compares the count after the current edge's
  writes and reads, which makes three the equivalent value.
* A hold register loads only in the first held cycle, and its select stays
  set until the stage moves on.
* In the ECO revision the 16th lost cycle sets both holds for one cycle, and
  the update is then granted by the normal rule, at most 17 edges after it
  was posted. In this model a forced update that set the front hold alone
  wrote a held event's end entry twice, because the model's list stage,
  unlike the bank's, kept a finished event under a front hold (section 12.2).

12 ECO revision
===============

The ECO revision bounds the wait of an update under sustained traffic. Each
bank gains a 4-bit loss counter. After 16 consecutive cycles in which the
waiting update lost its SRAM to a lookup, the bank sets both hold registers
for one cycle. The held stages make no SRAM read in that cycle, so the update
takes its SRAM by the rule of section 3.5. Everything not named in this
section is as in the base revision, which stays the frozen design. The ECO
revision is built from a patch applied to a copy of the base RTL.

12.1 Loss counter
-----------------

An update (a posted commit or an SRAM read) loses a cycle when it waits in
the bank's pending register and a lookup reads its SRAM in that cycle. The
counter is listed below.

.. table:: Loss counter

   ============ ==============================================================
   Item         Value
   ============ ==============================================================
   Width        4 bits, core clock, not gated
   Reset        0, by the bank's registered core reset (section 2.2). The
                management reset does not act on it.
   Counts       in every cycle in which an update loses its SRAM
   Clears       in every other cycle, that is when the waiting update is
                granted, on its own or in the forced cycle, and when no
                update waits
   Force        a loss while the counter holds 15. The count then wraps to 0.
   ============ ==============================================================

Outside initialization every cycle of a waiting update is either a loss or a
grant. An update leaves the pending register at its grant, and the next one
is loaded one cycle later at the earliest, so consecutive losses always
belong to one update and every update starts from zero.

The counter takes its inputs from the lookup-read and request terms of the
five SRAM selects, and its force output goes to the inputs of both hold
registers. The SRAM enable and address selects keep the logic of the base
revision, because in the forced cycle the holds already remove the lookup's
read and the existing priority then grants the update.

12.2 Forced cycle
-----------------

The 16th loss sets both hold registers at the edge that ends it, together
with any other hold source (section 3.4). The cycle that follows is the
forced cycle. Its holds act exactly as one cycle of the watermark hold:

* no lookup reads any of the five SRAMs, and the update is granted on its
  own SRAM,
* every stage keeps its event, and the list word counter does not advance,
* a hold register that is not yet loaded takes the result of its SRAM's
  last lookup read, as in the first cycle of any hold,
* the compactor writes nothing into the hit FIFO.

Both holds are set for every SRAM, although a node or pointer update needs
only the front hold. The force term then needs no decode of the update's
target, and the forced cycle is the same operation as one cycle of the
watermark hold. After the forced cycle the holds fall unless another source
keeps them, and the stages go on from where they stood. No hit is lost,
repeated or reordered.

The failure that section 11 gives for a front hold alone came from the
pipeline model, whose list stage kept a finished event under a front hold
and issued it again. The bank's list stage leaves a bubble in that case
(``bank_list_reader``), and the model of the ECO revision does the same.

12.3 Forced cycle against other events
--------------------------------------

The outcome of each case in which the forced cycle meets another bank event
is listed below.

.. table:: Forced cycle against other events

   ========================= =================================================
   Case                      Outcome
   ========================= =================================================
   Initialization after the  The reset clears the counter, the holds and the
   core reset                pending register. While the bank clears its
                             SRAMs no lookup reads them and the register bus
                             loads no update, so the counter stays at 0 and
                             no forced cycle can occur. The first update
                             after initialization counts from 0.
   Core reset while an       The counter, the holds and the update are
   update waits, or in the   cleared at once. The update is lost with the
   forced cycle              rest of the core state.
   Posted write              A commit counts like a read. A forced commit
                             writes its row at the end of the forced cycle,
                             and ``bus_pending`` falls at that edge. A second
                             SRAM access to the bank waits for it as in the
                             base revision, and counts from 0 once it is
                             loaded.
   Multi-word list           A list update can lose while only the extra-word
                             front hold is set, because the list stage still
                             reads. A node or pointer update cannot lose then
                             and is granted at once. In the forced cycle the
                             list stage keeps the word that it reads next and
                             the word read in the last lost cycle waits in
                             the list hold registers. The extra-word hold is
                             worked out from the held list stage, so it
                             resumes after the forced cycle while words
                             remain.
   Full hit FIFO             While the full hold is set no lookup reads any
   (watermark hold)          SRAM, so a waiting update is granted without a
                             loss. A watermark request in the cycle of the
                             16th loss sets the same holds, and the forced
                             cycle is then the first cycle of a watermark
                             hold that lasts as long as the FIFO asks. The
                             forced cycle writes nothing into the FIFO, so it
                             cannot make it overflow.
   Flop-table write          Not an update. It never waits and is not
                             counted.
   ========================= =================================================

12.4 Update latency
-------------------

The worst case is sustained traffic at one event a cycle whose lookups read
the update's SRAM in every cycle. The node and pointer SRAMs are read for
every event, and a list SRAM when every event has a list at that level. The
update then loses each of its first 16 cycles in the pending register, and
the 16th loss sets the holds. It takes its SRAM in the 17th cycle, the forced
cycle, and leaves the pending register at the edge that ends it. The
worst-case update latency is therefore 17 core cycles in the pending
register, against one cycle without traffic. Any other traffic only adds
chances of a grant, and no cycle of a waiting update is neither a loss nor a
grant, so no workload lengthens the wait. The edges at the bank's ports that
follow from it are given in the interface datasheet (section 8.1).

A forced cycle stalls its bank for one cycle. The input queue's spare entry
(section 5.2) absorbs one forced cycle, so ``ev_ready`` stays high and every
later event of an unbroken burst leaves one cycle later, 15 edges after
acceptance. A second forced cycle in the same bank before the burst pauses
holds the queued events one more cycle, to 16 edges, and ``ev_ready`` then
falls for one cycle, which returns the bank to one cycle of delay. The limit
of 16 is met with no margin, and each forced cycle after the first in a burst
costs one event slot. A bank has at most one
forced cycle in any 18 cycles (the grant, a cycle without an update and 16
losses), and with no update waiting the sustained rate is unchanged.

12.5 Implementation
-------------------

The revision adds the counter, the loss detection over the five SRAMs and
one input term to each hold register, all in the bank's SRAM port and hold
logic. The counter's four flops have a synchronous reset and the ungated core
clock, as the hold registers have, so they join existing leaves of the
ungated core clock and an existing scan chain without a new clock gate.
Macros, pins and the clock tree are unchanged. The ECO is applied as a script
on the routed bank within 300 added or moved cells, and its count against
the base database is reported with that step. Both speed grades carry the
revision, from the same patch and script on each grade's routed bank. At
800 ps the new gates in front of the hold registers need larger drives and
more base cells in SLVT than at 889 ps (48 cells added and 41 swapped,
against 30 and 35), and no cell is moved at either grade.

12.6 Model of the ECO revision
------------------------------

The pipeline model of section 11 is patched for the ECO revision. Its loss
counter is a bank register that resets, counts and clears as section 12.1
gives, with the design's limit of 16. The first two cycles after the reset
are initialization (256 in the bank), in which no event enters and no update
is loaded. Its list stage leaves a bubble under a front hold without a
further word, as the bank does. Besides the checks of section 11, it checks
that the forced cycle grants the update and that the counter is zero during
initialization and whenever no update waits. The runs of ``make eco-model``
on the patched copy are listed below (Rumur, two threads).

.. table:: Model runs, ECO revision

   ============================= ========= ========= ===================================
   Run                           States    Time      Outcome
   ============================= ========= ========= ===================================
   ``bank_pipeline_eco``         1,541,212 103 s     no error
   ``bank_pipeline_base``        959,758   97 s      update starvation only, as expected
   ``bank_pipeline_watermark5``  84,890    1 s       hit FIFO overflow, as expected
   ``bank_pipeline_select_only`` 7,832     below 1 s a stage takes the update's row, as
                                                     expected
   ``hit_order``                 4,256,127 60 s      no error (model unchanged)
   ============================= ========= ========= ===================================

The run ``bank_pipeline_select_only`` gives the forced cycle's SRAM to the
update through the selects alone and sets no hold, and its counterexample is
the reason for the holds. Under the steady workload a node update is posted
once events enter every cycle, and it loses 16 cycles. In the 17th the node
SRAM serves the update, so the event at the node read (edge 4) makes no read
but moves on, and at the next edge the third-level compare takes the
update's row. With the holds that event stays in its stage through the
forced cycle and reads its own row one cycle later.

The counterexample is a bench case of the ECO revision. Under one event a
cycle, with every event reading the node SRAM, a node row is committed. Its
``bus_pending`` must fall 18 edges after the bank samples ``bus_req``, and
every event must return the hits of the tables as they stand, including the
event whose node read meets the forced cycle. The case is repeated with an
SRAM read in place of the commit, for the pointer SRAM, for a list SRAM under
two-word lists, and with the hit FIFO at its watermark in the cycle of the
16th loss.

The model of the ECO revision still leaves out what section 11 lists, except
initialization. A core reset in mid-traffic is left out too, because a rule
that returns to the reset state from any state would let every liveness
property hold through the reset.
