.. ===========================================================================
.. 11_bank_signoff.rst  Bank with spaced SRAMs and its first sign-off
.. ===========================================================================

==========================================
Run 11: Spaced SRAMs and First Bank Sign-off
==========================================

1 Setup
=======

Run 10 left 222 router markers, all M4 spacing between SRAMs that stood back
to back. The pointer SRAM now stands one row pitch (0.54 um, 0.528 um after
snapping) above the node SRAM, and list SRAM 1 one row pitch west of list
SRAM 2. Channel C1 narrowed from 22.6 um to 22.0 um. The bank was rebuilt
from synthesis to GDS with 8 threads (6 for routing), its views were written
from the final database with the extracted parasitics, one corner a session,
and the sign-off command was run whole on it with 4 jobs.

2 Results
=========

The router's checker and the sign-off command's routing and DRC checks find
nothing. The figures of the flow and of the sign-off run are listed below.

.. table:: Bank before and after the SRAM gap

   =============================== ============== ==============
   Figure                          Run 10         Run 11
   =============================== ============== ==============
   Setup slack at SS (flow)        +13.4 ps       +7.9 ps
   Hold slack at FF (flow)         +1.1 ps        +4.0 ps
   Setup slack (sign-off)          +10.2 ps       +7.6 ps
   Hold slack (sign-off)           +2.6 ps        +4.7 ps
   Router markers                  222            0
   Sign-off DRC faults             1              0
   Standard cells (placed)         22,453         22,087
   Standard-cell area              4,332 um2      4,306 um2
   Utilization (cells, taps, SRAM) 53.2%          53.0%
   Power at the workload           not run        39.3 mW
   Static IR drop                  not run        0.46% (3.2 mV)
   =============================== ============== ==============

Of the 39.3 mW, 37.8 mW is the SRAMs' power as the limits state it, so the
power and the drop are estimates. The drop is computed with the bank fed only
at the 1,050 via stack landings of the top's M8 straps on its M5 straps,
against a limit of 0.5%.

The run failed four checks of its own. The equivalence and RTL checks
compared the scan chains, which the configuration did not yet declare as
inserted after synthesis. The netlist simulation failed from an all-ones start
in every run at time zero::

   %Error: merge_buffer.sv:151: Assertion failed in
   range_indexer_tb.dut.merge[0].u_buffer.write_into_free_slot

The testbench held both resets low from time zero without an edge, so the
reset synchronizers' flops, which start at one, were not cleared until the
first clock edge, and the assertion sampled that edge with the reset
released. The record check failed because `runs/signoff.csv` had no row yet.
The coverage, routing, power, IR and DRC checks passed, which left their
pending rows stale.

3 Fixes
=======

The configuration declares the inserted scan with `scan_enable` held low.
The testbench starts both resets high and drops them at time zero, so the
synchronizers are cleared before the first edge. `make signoff` runs the
command with `--record`.

4 Second run
============

With these fixes the command was run whole again on the same layout, with
`--record`, and the bank signed off::

   SIGNOFF PASS lookup_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The bench and the bank's own bench cover every line and branch, and the
mutant check caught 30 of 30 mutants and 19 of 20 in control logic, one of
each set aside by the command's rules. The figures that the command
records are in `runs/signoff.csv`, and an excerpt of the run in
`runs/signoff/lookup_bank.txt`.

5 Not checked
=============

The DRC deck ran on 36 of the die's 169 windows, as the command draws them.
The SRAMs are black boxes with typical timing views only.
