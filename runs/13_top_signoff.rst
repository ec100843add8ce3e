.. ===========================================================================
.. 13_top_signoff.rst  First sign-off runs of the top
.. ===========================================================================

=========================================
Runs 16 to 18: Sign-off of the Top Level
=========================================

1 Run 16: first sign-off of the top
===================================

With the top's M5 straps 3 um in from the edges, the top routed with no
marker and was filled, extracted and merged with the eight banks' GDS. The
flow's figures were -120.7 ps of setup at SS (TNS -16.9 ns) and +5.0 ps of
hold at FF. The sign-off command, run whole after the bank had passed,
failed seven checks::

   FAIL  crossings    core_rst_n reaches bank[0].u_bank.core_rst_n, which is no flip-flop ... and 311 more
   FAIL  lvs          8 cells differ between the GDS and the database: bank[4].u_bank ... is not at its place in the GDS
   FAIL  drc          ACTIVE.WELL.S.4, FIN.S.1, GATE.ACTIVE.EX.1 at (254.93, 142.38) ...; stock blocks have none
   FAIL  electrical   slew/func/SS: 43 pins over, u_tag_fifo.entry[25].tag_q[6]/SE 0.3565 ns (at most 0.32)
                      port_buffers: 9 ports meet logic with no buffer: ev_attr_valid[0] ...
   FAIL  slack        output_setup/func/SS: -0.0797 ns, bank[4].u_bank/scan_out[3] to scan_out[19]
                      setup/func/SS: -0.0540 ns, key[7].key_q[22] to bank[7].u_bank/lookup_key[22]
                      hold/func/FF: -0.0035 ns, ev_attr[95] to key[2].key_q[31]
                      output_setup/shift/SS: -0.4724 ns, core_rst_n to ev_ready
   FAIL  ir           drop/VDD 2.15% (at most 1.5), drop/VSS 3.29%
   FAIL  clocks       port_skew/func/SS/core_clk: 0.0989 ns (at most 0.0445), 152 of 467 port registers over

The bench, coverage (every line and branch), mutants (29 of 30, 20 of 20),
netlist simulation, equivalence, RTL, routing, grid, power (317 mW) and
levels checks passed. The causes and fixes follow.

- The DEF reader placed the mirrored north banks as if they had no height,
  so in the GDS they lay 126 um too low, over the spine and the south row.
  That made both the LVS and the DRC failures. The stream now sets each
  hardened block on its DEF corner, and writes no date, so that the bank's
  GDS stays the file its own run judged.
- The reset synchronizers assert through their clears, and the units and
  banks take their outputs as a synchronous reset, which the crossing check
  traced as an asynchronous signal into plain registers. Those crossings
  are listed in the configuration with their reason.
- The shift constraints gave the resets half the shift period on each side
  of a path that has no register, through the scan-mode bypass. They are now
  bounded to one shift period as the functional constraints bound them.
- Each bump fed only the M9 strap nearest to it. A bump's 16 um pad now
  feeds every strap of its net under it.
- Hold repair before routing had left chains of up to eight hold buffers on
  paths that then missed setup, the hit outputs among them. A scripted ECO
  stage on the routed database takes off each such buffer whose removal
  keeps 5 ps of hold at FF, buffers the nine bare inputs, and routes the
  changed nets again.

Not fixed in this pass: the port skew, the SE slew of the scan-enable tree,
the north banks' scan outputs, and the event keys to banks 3 and 7, whose
registers the tree clocks about 90 ps after the banks' (flat timing).

2 Run 17: second sign-off of the top
====================================

The top was rebuilt with these fixes. The ECO stage took 411 hold buffers
off and buffered nine inputs, and the flow's figures went from -120.7 ps and
TNS -16.9 ns to -116.0 ps and TNS -2.7 ns at SS, with +5.0 ps of hold at FF.
The bank was signed off again on its new stream (run 18) before the top's
run. The command passed the crossings, LVS, levels, bench, coverage (every
line and branch), mutants (29 of 30, 20 of 20), netlist simulation,
equivalence, RTL, routing, grid and power (317 mW) checks, and failed five::

   FAIL  slack        output_setup/func/SS: -0.0790 ns, bank[4].u_bank/scan_out[3] to scan_out[19]; 4 of 219 endpoints
                      setup/func/SS: -0.0537 ns, key[7].key_q[22] to bank[7].u_bank/lookup_key[22]; 17 of 10600 endpoints
                      hold/func/FF: -0.0035 ns, ev_attr[95] to key[2].key_q[31]; 89 of 10513 endpoints
   FAIL  clocks       port_skew/func/SS/core_clk: 0.0987 ns (at most 0.0445), 152 of 467 port registers over
   FAIL  electrical   slew/func/SS: 43 pins over, u_tag_fifo.entry[25].tag_q[6]/SE 0.3565 ns (at most 0.32)
   FAIL  ir           drop/VDD 1.63% (at most 1.5), drop/VSS 1.78%
   FAIL  drc          rule/M6.W.2: 1707 of 'Max. vertical width of M6 : 640nm' at (251.40, 142.27) ...

The drop fell from 2.15% and 3.29% with the pad model, but stays over the
top's 1.5% share. The DRC faults lie in the via stacks from the top's M5
straps to its 1.6 um M8 straps, whose M6 landing takes the M8 strap's
height. The scan outputs of the north banks cross the south bank row on M7,
where no repeater can stand. The port skew and the event keys to banks 3
and 7 follow from the top's clock tree, whose register skew read 158.5 ps
at SS on this layout (clock report), with the banks' registers clocked up
to 90 ps ahead of the top's (flat timing, -52.0 ps on 47 endpoints that
touch no top port, hold met). Each miss is listed in `signoff/pending`.
These are the fixes for the next pass: an M6 and M7 strap pair under the
M8 straps or a via array no taller than 640 nm, a denser or wider M8 and M9
grid, a clock tree balanced against the banks' own insertion delay, a route
for the north banks' scan outputs through the middle channel, and a buffer
tree on the scan enable.

An excerpt of the run is in `runs/signoff/range_indexer.txt`.

3 Run 18: bank sign-off on the new stream
=========================================

The bank's GDS was streamed again with the new stream script, so the bank
was signed off again on the same layout, which the top's levels check needs::

   SIGNOFF PASS lookup_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Every figure equals run 11's. An excerpt of the run is in
`runs/signoff/lookup_bank.txt`.
