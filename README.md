# Bogbean-RPI range-predicate indexer

The range-predicate indexer matches each market-data event against up to 255
numeric range predicates on each of its eight 32-bit attributes and sends the
IDs of every predicate that holds, in event order, on a credit-based link to
the conjunction-counting stage of a trading NIC. It is built in ASAP7 at
1.125 GHz as a top level (`range_indexer`) with eight identical hardened
lookup banks (`lookup_bank`), each with five SRAM macros.

![Routed lookup bank](doc/images/lookup_bank_routed.png)

The picture shows one routed lookup bank on its 126 um trial square: the node
and pointer SRAMs on the west edge, the three list SRAMs on the south edge,
the logic in the north part and the two channels, and every pin on the north
edge that faces the top's spine. The routed top, with the banks in two rows
and the merge in the spine between them, is in
`doc/images/range_indexer_routed.png`. Both are made by `make readme-pictures`.

## Status

The figures below come from the commit that adds this sentence and the runs
that `runs/index.rst` lists. Only a `SIGNOFF PASS` from the sign-off command counts
as signed off.

- Closed: the trial netlist, and the first full pass of both levels to GDS.
- The bank is signed off (`SIGNOFF PASS lookup_bank`, runs 11 and 18).
- The top has a routed, merged GDS and a whole sign-off run in both modes,
  which fails on the items in `signoff/pending` (run 17).
- RTL freeze is declared (section below). From now on an RTL change needs a
  reason from a report, a review or a failing test.

The targets of the requirements are listed below against their measured
figures. Timing figures are the sign-off command's, with extracted
parasitics, 5% OCV and the SRAMs' typical-only views derated by 10%, so every
path through an SRAM is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 889 ps | bank +7.6 ps; top -79.0 ps (scan outputs of the north banks), -53.7 ps inside | 18, 17 |
| Hold at FF | no violation | bank +4.7 ps; top -3.5 ps on 89 event inputs | 18, 17 |
| Flat timing, both levels | met | setup -52.0 ps on 47 endpoints that touch no top port, hold met | 17 |
| Management clock, scan shift | 200 MHz, 100 MHz | bank shift +4.74 ns; top setup met, hold -3.5 ps on event inputs | 18, 17 |
| Setup and hold uncertainty | 27 ps, 8 ps | in every mode's constraints | |
| Full scan, clock gating | both | bank 4 chains of 1,656 flops; top 35 chains, 32 through the banks; every chain flushed in shift | scan flush |
| Event link budget | 355 ps in and out | top setup met, hold -3.5 ps at FF | 17 |
| Hit link budget | 578 ps out and credit in | top met at sign-off | 17 |
| Register port budget | 2.5 ns | met at sign-off | 17 |
| Top outline | 2:1, two rows of four banks, channels at most 10 um | 558 x 279 um, channels 9.984 um | layout figures |
| Bank outline | square at 52% utilization | 126 um trial, 52.5%; 126.57 um gives 52% | 18 |
| Bank layers | M1 to M5, M6 and M7 to the top, M8 and M9 power | held by the sign-off routing check | 18 |
| SLVT share | at most 32% at each level | bank 2.2%, top 17.1% | layout figures |
| Static IR drop | 2% per rail, 0.5% bank and 1.5% top | bank 0.46%; top 1.63% VDD, 1.78% VSS | 18, 17 |
| Event to last hit | at most 16 cycles | 14 cycles (`FIGURE latency_cycles`) | bench `workload` |
| Sustained rate | one event per cycle | 1.000 (`FIGURE events_per_cycle`) | bench `workload` |
| Cells | about 23,000 per bank, 13,000 at the top, 197,000 in all | bank 22,087 placed; top 32,137 placed; all levels 160,213 | 18, 17 |
| Function | bench, 90% coverage, mutants | 100% of lines and branches at both levels; mutants caught 29 of 30 and 20 of 20 (top), 30 of 30 and 19 of 20 (bank) | 18, 17 |

## RTL freeze

RTL freeze is declared at this commit. The routed bank of run 18 has
4,305.8 um2 of standard cells (taps and fill left out) beside 4,024.0 um2 of
SRAM, so the side that gives 52% utilization is

    B = sqrt((4,024.0 + 4,305.8) / 0.52) = 126.57 um

The side is taken up to 126.63 um, the next multiple of the 0.27 um row
height, which gives 51.9%. With channels of 10 um, bands of 12 um and
margins of 4 um, the top outline that follows is 560.5 x 280.3 um, still
2:1, with a 19 um spine. The outline is fixed there in the next layout pass;
the runs recorded here use the 126 um trial side and the 558 x 279 um top.

## Open

- The top fails five sign-off checks (run 17), each listed in
  `signoff/pending` with its figure: slack, port skew at the clock check,
  slew on the scan-enable tree, static IR drop (1.63% and 1.78% against
  1.5%), and 1,707 DRC faults of M6 wider than 640 nm in the via stacks from
  M5 to the 1.6 um M8 straps, which need an M6 and M7 strap or a narrower
  via array there.
- The top's register clock skew is about 100 ps, with the banks' registers
  clocked 50 to 90 ps ahead of the top's (clock report, flat timing). The
  bank's tree misses the tree builder's own 30 ps bound at SS and TT (47.2 ps
  at SS on the final layout). The requirements set no skew target.
- The top's scan outputs of the north banks cross the south bank row on M7
  with no room for repeaters, and miss their functional-mode budget.
- Mutant survivors: at the top, a stuck bit of one second-level boundary of
  bank 0, which the top bench's single sweep cannot reach in its time budget
  (the bank bench catches it); at the bank, the output register's clock gate
  enable stuck at 1, which only changes the entry fields while `entry_valid`
  is low, where the interface states no behaviour.
- All levels hold about 160,000 cells against the 197,000 of the estimate.
- The ECO revision has not been built.

## Use

The test command that continuous integration runs is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the bank's flow through global placement with its
checks, the equivalence proof of that netlist against the RTL, the floorplan
and scan check, the top's synthesis and the early sign-off of both levels.
A clean checkout took 12.5 minutes. Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each with `--record`, and the measurements below |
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
- `doc/design_review.rst`: review findings and what covers each.
- `runs/index.rst`: the runs and their records; `runs/signoff.csv` and
  `runs/signoff/` hold the sign-off figures and report excerpts.
- `tools/README.rst`: the tools, their versions and the step each runs.
