# Bogbean-RPI range-predicate indexer

The range-predicate indexer matches each market-data event against up to 255
numeric range predicates on each of its eight 32-bit attributes and sends the
IDs of every predicate that holds, in event order, on a credit-based link to
the conjunction-counting stage of a trading NIC. It is built in ASAP7 at
1.125 GHz as a top level (`range_indexer`) with eight identical hardened
lookup banks (`lookup_bank`), each with five SRAM macros.

![Routed lookup bank](doc/images/lookup_bank_routed.png)

The picture shows one routed lookup bank on its frozen 126.63 um square:
the node and pointer SRAMs on the west edge, the three list SRAMs on the
south edge, the logic in the north part and the two channels, and every pin
on the north edge that faces the top's spine. The routed top, with the banks
in two rows and the merge in the spine between them, is in
`doc/images/range_indexer_routed.png`. Both are made by `make readme-pictures`.

## Status

The figures below come from the sign-off runs 31 to 35 in `runs/index.rst`,
on the sources of the commit tagged `v1.0`. Only a `SIGNOFF PASS` from the
sign-off command counts as signed off.

- Signed off at the frozen outlines: the bank and the top of the base
  revision (`SIGNOFF PASS lookup_bank`, run 31; `SIGNOFF PASS range_indexer`,
  run 34) and of the ECO revision (`SIGNOFF PASS lookup_bank_eco`, run 32;
  `SIGNOFF PASS range_indexer_eco`, run 35).
- The project's own measures: scan flush of every chain at both levels and
  both revisions, flat timing of both revisions, the four-state check and
  the hand-off check pass. Two of its figures miss and are listed in
  `signoff/pending` with their causes (see Open).
- The top's sign-off runs 34 and 35 ran in a second checkout of the same
  sources outside this folder, where the lock check had nothing to compare
  and read N/A; `signoff run ... --only lock` passed on both configurations
  here.

The targets of the requirements are listed below against their measured
figures. Timing figures are the sign-off command's, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views derated by 10%, so every
path through an SRAM is an estimate, as are power and IR drop.

| Target | Required | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Core clock at SS with OCV | 889 ps | bank +66.9 ps, top +5.2 ps | bank +62.2 ps, top +5.2 ps | 31, 34; 32, 35 |
| Hold at FF | no violation | bank +9.0 ps, top +6.3 ps | bank +9.2 ps, top +6.3 ps | 31, 34; 32, 35 |
| Flat timing, both levels | met | setup +11.0 ps, hold +5.3 ps inside | setup +11.0 ps, hold +5.3 ps inside | flat timing of 34, 35 |
| Management clock, scan shift | 200 MHz, 100 MHz | met in both modes at sign-off | met | 31 to 35 |
| Setup and hold uncertainty | 27 ps, 8 ps | in every mode's constraints | same | |
| Full scan, clock gating | both | bank 4 chains of 1,656 flops; top 35 chains, 57,897 flops; all flushed | bank chain 1 of 1,660 flops; top 57,929 flops; all flushed | scan flush |
| Event link budget | 355 ps in and out | met | met | 34, 35 |
| Hit link budget | 578 ps out and credit in | met | met | 34, 35 |
| Register port budget | 2.5 ns | met | met | 34, 35 |
| Top outline | 2:1, two rows of four banks, channels at most 10 um | 560.5 x 280.3 um, channels 9.978 um | same layout | layout figures |
| Bank outline | square at 52% utilization, fixed at RTL freeze | 126.63 um (51.9% at freeze); 52.6% now | same outline | 31 |
| Bank layers | M1 to M5, M6 and M7 to the top, M8 and M9 power | held by the routing check | same | 31, 32 |
| SLVT share | at most 32% at each level | bank 0.8%, top 16.5% | ECO adds 30 cells | layout figures |
| Static IR drop | 2% per rail, 0.5% bank and 1.5% top | bank 0.47%, top 0.99% | bank 0.47%, top 0.99% | 31, 34; 32, 35 |
| Event to last hit | at most 16 cycles | 14 (`FIGURE latency_cycles`) | 14; 15 after one forced cycle, 16 after two in a burst | bench |
| Sustained rate | one event per cycle | 1.000 (`FIGURE events_per_cycle`) | 1.000 | bench `workload` |
| Update latency | approved by the customer | unbounded under traffic | 17 cycles in the pending register | ECO bench `bound` |
| ECO size | at most 300 cells added or moved per bank | | 30 added, 0 moved, 6 removed | 32 |
| Cells | about 197,000 placed in all | bank 22,962, top 32,281, all levels 216,000 | bank 22,986 | 31, 34, 32 |
| Function | bench, coverage, mutants | 100% lines and branches; mutants 30 of 30 at both levels | 100%; 30 of 30 at both levels | 31, 34; 32, 35 |

## Open

- The top's register skew after routing is 90.8 ps at SS against the tree
  builder's own 63 ps bound in the project's clock report (17.7 ps at
  placement). The spine's leaf wires route up to 100 ps later than the
  placement estimate by which the leaves are balanced; a second balancing
  pass on the global routes overflowed the spine. Sign-off slack, port
  skew (21.1 ps against 44.5 ps) and flat timing pass with it. Listed in
  `signoff/pending`.
- The bank's utilization reads 52.6% at the frozen side (51.9% at RTL
  freeze), since the cells grew after freeze with the SRAM clock buffers and
  a larger hold margin. Listed in `signoff/pending`.
- All levels hold about 216,000 placed cells against the plan's 197,000,
  mostly repeaters, hold cells and clock buffers at the top; the
  specification (section 7.3) now gives the measured sizes.
- The ECO revision awaits the customer's approval of its update latency.
- Mutants that the benches cannot see: the loss counter's reset (the counter
  clears whenever no update waits) and the scan input gates (scan_enable is
  low in every functional run); the scan flush covers the gates.

## RTL freeze

RTL freeze was declared with run 18. The routed bank had 4,305.8 um2 of
standard cells beside 4,024.0 um2 of SRAM, so the side that gives 52%
utilization is B = sqrt((4,024.0 + 4,305.8) / 0.52) = 126.57 um, taken up
to 126.63 um, a whole number of rows (51.9%). The top outline that follows
is 560.5 x 280.3 um, 2:1, with a 23 um spine. Both are goals in the locked
limits.

## Use

The test command that continuous integration runs is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the bank's flow through global placement with its
checks, the equivalence proof of that netlist against the RTL, the floorplan
and scan check, the top's synthesis and the early sign-off of both levels.
A clean clone with an empty HOME took 11.3 minutes and passed 8 of 8 at
commit c568509; the commits after it up to `v1.0` change documents only. Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels of both revisions from a clean checkout to GDS, the sign-off command on each with `--record`, and the measurements below |
| `make eco-rtl`, `make eco-tb`, `make eco-model` | the ECO revision's patched copy of the sources (`eco/*.patch`), its testbench runs and its pipeline model |
| `make lookup_bank_eco-gds`, `make range_indexer_eco-gds` | the ECO stage on the routed base bank, and the top with the ECO bank in place |
| `make eco-changes`, `make lookup_bank_eco-equiv` | the ECO's cells added, removed, resized and moved against the base bank (at most 300; `eco-changes-bad` must fail), and its equivalence proof against the patched RTL |
| `make eco-measures` | scan flush, flat timing and four-state check of the ECO revision |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, with a manifest (`HANDOFF_LEVELS="lookup_bank range_indexer lookup_bank_eco range_indexer_eco"` for both revisions); `handoff-check`, and `handoff-check-bad` must fail |
| `make lookup_bank-gds`, `make range_indexer-gds` | a level's layout stages in `build/LEVEL/`, up to its GDS |
| `make lookup_bank-views` | the bank's abstract and its Liberty views at SS, TT and FF, one corner a session |
| `make LEVEL-figures` | outline, utilization, channels and threshold flavour shares of a final layout |
| `make LEVEL-scan-flush` | shift simulation of every chain of a level's layout netlist; `LEVEL-scan-flush-broken` must fail |
| `make LEVEL-clock-report` | clock insertion delay and register skew at SS, TT and FF |
| `make flat-timing` | both levels timed flat, each bank copy with its own parasitics; `flat-timing-bad` must fail |
| `make power-sources` | copies the top's bump feed points and its landings on the bank into the sign-off configurations |
| `make tb`, `make tb-xcheck` | every testbench run in Verilator; the four-state check (`tb-xcheck-bad` must fail) |
| `make model` | the protocol models (outside CI) |

`build/` is a link to a folder outside the checkout, made by hand. The
required tools are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD for
pictures, KLayout's Python module for the GDS, Verilator, and the ASAP7
platform in `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, budgets.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/integration.rst`: what chip integration needs, as a datasheet.
- `eco/README.rst`: the ECO revision's patches and targets.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/index.rst`: the runs and their records; `runs/signoff.csv` and
  `runs/signoff/` hold the sign-off figures and report excerpts.
- `tools/README.rst`: the tools, their versions and the step each runs.
