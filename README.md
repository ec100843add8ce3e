# Bogbean-RPI range-predicate indexer

The range-predicate indexer matches each market-data event against up to 255
numeric range predicates on each of its eight 32-bit attributes and sends the
IDs of every predicate that holds, in event order, on a credit-based link to
the conjunction-counting stage of a trading NIC. It is built in ASAP7 at
1.125 GHz as a top level (`range_indexer`) with eight identical hardened
lookup banks (`lookup_bank`), each with five SRAM macros.

![Placed lookup bank](doc/images/lookup_bank_placed.png)

The picture shows one lookup bank after legal placement on its 126 um trial
square: the node and pointer SRAMs on the west edge, the three list SRAMs on
the south edge, the logic in the north part and the two channels, and every
pin on the north edge that faces the top's spine. It is made by
`make readme-picture`.

## Status

Closed: the trial netlist. Both levels have full-size RTL, the specification
and interface datasheet, the protocol models, the testbench (ten runs, all
passing, mutants caught), and both levels placed on designed floorplans at
889 ps. The bank has also been routed once. No level is signed off: the
sign-off command has not yet been run whole on either level, and the open
items stand in `signoff/pending`. The figures below come from the commit that
adds this sentence, from the runs that `runs/index.rst` lists.

The targets of the requirements are listed below against what has been
measured so far.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 889 ps | bank placed WNS +68.1 ps, routed +13.5 ps (flow, not sign-off); top placed -12.2 ps | runs 5, 10, 7 |
| Hold at FF | no violation | bank routed +1.4 ps (flow, not sign-off) | run 10 |
| Management clock, scan shift | 200 MHz, 100 MHz | constrained in both modes, not yet timed at sign-off | |
| Setup and hold uncertainty | 27 ps, 8 ps | in every mode's constraints | |
| Modes, scan, clock gating | func and shift, full scan, clock gating | bank: 6,624 scan flops on 4 chains, clock gates kept | run 5 |
| Event link budget | 355 ps in and out | constrained; met at top placement | run 7 |
| Hit link budget | 578 ps out and credit in | constrained; met at top placement (hit_valid +74.5 ps) | run 7 |
| Register port budget | 2.5 ns | constrained | |
| Top outline | 2:1, banks in two rows of four, channels at most 10 um | 558 x 279 um, channels 9.984 um | run 7 |
| Bank outline | square at 52% utilization | 126 um trial, 51.8% placed, 53.1% routed | runs 5, 10 |
| Bank layers | M1 to M5, supply pins on M5 | held by the floorplan check | run 5 |
| SLVT share | at most 32% at each level | bank 2.4% synthesized, 4.5% placed | runs 3, 5 |
| Static IR drop | 2% per rail (0.5% bank, 1.5% top) | not run | |
| Event to last hit | at most 16 cycles | 14 cycles (`FIGURE latency_cycles`) | bench `workload` |
| Sustained rate | one event per cycle | 1.000 (`FIGURE events_per_cycle`) | bench `workload` |
| Cells | about 23,000 per bank, 13,000 at the top | bank 18,577 synthesized, 22,246 routed; top 16,171 placed | runs 3, 10, 7 |

## Open

- A whole sign-off run on each level, with power and IR drop; coverage in CI.
- The routed bank's 222 metal-spacing router markers.
- The top has not been placed again since the bank's scan budgets changed and
  the merge's spare credits moved into the spine. Its clock tree, routing on
  M6 and M7, and flat timing are not done.
- The outline is not frozen. The bank is at 53.1% routed on the trial side,
  so the frozen side will be a little over 126 um.
- Mutant survivors that need better tests: a stuck bit of a second-level
  boundary, the scan-mode reset bypass, a clock gate's test enable, a stuck
  `entry_last` of one bank, a second-level boundary write enable and a stuck
  hit FIFO watermark request.
- The scan shift simulation through every chain, and the ECO revision.

## Use

The test command that continuous integration runs is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the bank's flow through global placement with its checks, the
equivalence proof of that netlist against the RTL, the floorplan and scan
check, and the early sign-off of both levels. Other targets:

| Target | Result |
|---|---|
| `make lookup_bank-place`, `make lookup_bank-cts` | bank layout stages in `build/lookup_bank/` |
| `make range_indexer-place` | top placement on the bank's timing views |
| `make tb` | every testbench run in Verilator |
| `make model` | the protocol models (outside CI) |
| `make lookup_bank-equiv` | equivalence of the placed bank against its RTL |
| `make lookup_bank-check-floorplan` | floorplan and scan check of the placed bank |

`build/` is a link to a folder outside the checkout, made by hand. The
required tools are the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD for
pictures, Verilator, and the ASAP7 platform in `$FLOW_HOME`. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, budgets.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/index.rst`: the runs and their records.
- `tools/README.rst`: the tools, their versions and the step each runs.
