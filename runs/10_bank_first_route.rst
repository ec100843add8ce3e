.. ===========================================================================
.. 10_bank_first_route.rst  First routed bank and its layout sign-off
.. ===========================================================================

======================================
Run 10: First Routed Bank
======================================

1 Setup
=======

The bank of run 6 was taken from its clock tree to a routed, filled and
streamed layout on the 126 um trial square, with the macro placement of the
floorplan as it stood (list SRAMs 1 and 2 abutting, pointer SRAM standing on
the node SRAM). Global routing used a 25% capacity reserve on M2 to M5, timing
was repaired on global routes at SS and FF with 10 ps of setup and hold margin,
and the router worked on M2 to M5 with the supply pins on M5. Every stage ran
with 6 threads. The layout checks of the sign-off command were then run on
the final DEF and GDS.

2 Results
=========

Global routing ended with no gcell edge short of tracks. Fifteen edges of the
first route, and six after repair, carried one track more than the 25%
reserve allows, all in single gcells at the M5 strap columns above list SRAM 2
and beside the node SRAM's data pins, none at a channel mouth::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (95.8, 84.4) (98.0, 86.6) um: 99% of what detailed routing can fill

Detailed routing left 222 markers of the router's checker, every one an M4
spacing fault between abutting SRAMs: 220 between the supply stripes of list
SRAM 2 and the obstruction of list SRAM 1 along their shared edge at
x = 72.5 um, and two where a wire to the pointer SRAM's lowest pin passes
within 72 nm of the node SRAM's obstruction at y = 46.8 um. The router counts
only the last two as its own, and the sign-off command counts one::

   fail rules/Metal_Spacing/M4: 1 ... _07073_ and inst:u_sram_ports.u_node_sram.u_macro at 16.814 46.824 um

The sign-off electrical check also found two chain ends that drive their
scan output ports straight from a flop::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[3]

The figures of the run are listed below.

.. table:: Run 10 figures

   =============================== ==============
   Figure                          Value
   =============================== ==============
   Setup WNS at SS (flow)          +13.4 ps
   Hold WNS at FF (flow)           +1.1 ps
   Setup slack (sign-off)          +10.2 ps
   Hold slack (sign-off)           +2.6 ps
   TNS                             0
   Edges short of tracks           0
   Edges over the 25% reserve      6
   Router markers                  222
   Standard cells                  22,453
   Cell area                       4,332 um2
   Utilization                     53.2%
   =============================== ==============

3 Diagnosis and fixes
=====================

The list SRAM and pointer SRAM abutments are the cause of every router
marker. The SRAMs' M4 pins and obstructions reach their edges, and M4 needs
72 nm beside metal wider than 25 nm, so two SRAMs that touch break the rule
whatever the router does. The fix is a 0.54 um gap between list SRAMs 1 and
2 and between the node and pointer SRAMs, which keeps them back to back and
takes the gap from channel C1 (22.6 um to 22.0 um). It is a floorplan change
and was tried in run 11.

The global-route excess is one track in single gcells beside the M5 straps,
whose via stacks down to the M2 rails take M4 tracks at every row. A reserve
of 20% left four such edges, so the router ends at the first route without
short edges whatever the reserve. Because global routing may not model short
nets within a coarse gcell, the detailed router is taken as the arbiter here
(ISPD 2014-2015 placement contest benchmarks, "Motivation" and "Evaluation
metrics"). No channel mouth crowded, so no soft blockage was set.

The routing stages now give every output port that a flop drives straight a
buffer before global routing.

4 Not checked
=============

The function, equivalence, power and IR checks were not run, and the drc
check ran on 36 of 169 windows, as the command chooses. The SRAMs are black
boxes with typical timing views, so every path through them is an estimate.
