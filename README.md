# Bogbean-RPI range-predicate indexer

The range-predicate indexer matches each market-data event against up to 255
numeric range predicates on each of its eight 32-bit attributes and sends the
IDs of every predicate that holds, in event order, on a credit-based link to
the conjunction-counting stage of a trading NIC. It is built in ASAP7 as a
top level (`range_indexer`) with eight identical hardened lookup banks
(`lookup_bank`), each with five SRAM macros, in two speed grades of the same
design: 1.125 GHz and 1.25 GHz. Both grades have the same outlines, pins,
layers and behaviour at every port, cycle for cycle.

![Routed lookup bank](doc/images/lookup_bank_routed.png)

The picture shows one routed lookup bank on its frozen 126.63 um square:
the node and pointer SRAMs on the west edge, the three list SRAMs on the
south edge, the logic in the north part and the two channels, and every pin
on the north edge that faces the top's spine. The routed top, with the banks
in two rows and the merge in the spine between them, is in
`doc/images/range_indexer_routed.png`. Both are made by `make readme-pictures`.

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | b6280d2 | Both revisions signed off at both levels at the frozen outlines |
| 1.1 | be7b837 | Estimates from the extraction rules, no noise cures, hold repair on fresh routes with delay cells, chains by clock gate, the top's tree balanced at SS and FF, threshold swap after routing: the top from 32,281 to 20,195 placed cells, the bank from 52.6% to 51.6% utilization |
| 2.0 | 397b832 | A 1.25 GHz speed grade of the base revision at the same outlines, pins and behaviour, with its period set once in the constraints; the bank's chains by clock gate; port buffers at their pins; the placer's detoured buffer chains gathered into their fences; the ECO's paths held at their margin by SLVT base cells; a stand-in measure of power and IR drop on the routed layouts (the flow and layouts are those of 09bf14c) |
| 2.1 | 015d143 | The testbench clocked at the period that it is given, so the sign-off command judges the 1.25 GHz grade's power and IR drop; the grade's ECO revision; the routed repair pads only the hold ends that miss its margin, and the top's scan inputs keep 10 ps of shift hold; power by group; the stand-in measure retired (the flow and layouts are those of c423b15) |
| 2.2 | 330e1bd | Reset entry at a clock edge: each reset synchronizer takes assertion through its two flops, `ev_ready`, `hit_valid` and `reg_ack` come from flops alone, the reset pins are timed from the ideal clock edge, the tops' clock trees keep their cells at most 100 um apart and in place, and a root buffer is taken out of a placement region; the bench fails on any output change between clock edges; the banks' layouts are unchanged |

The repository holds no tags. Every release builds from its commit.
Release 2.2's flow and design are those of commit 330e1bd. Its sign-off run, one
`make signoff SIGNOFF_JOBS=14` of commit 330e1bd in the working build, ran
from 13:02 to 15:25 UTC on 25 December 2026 (143 minutes) and ended with
`make signoff: PASS`, exit status 0: all eight configurations
`SIGNOFF PASS` and all 22 measures passed (runs 125 to 132 in
`runs/index.rst`, record `runs/21_reset_entry.rst`, section 4). Every layout in that build was made
from the committed files on a machine that had built nothing of the project
before that day: the banks' from an empty build folder at 10:58 by the flow of
commit a1fb3a3, whose bank inputs are those of 330e1bd, and the tops again by the
flow of 330e1bd, which gave them byte for byte as before. Release 2.1's release run, of commit
015d143 from a clean checkout, passed all eight configurations and all 22
measures in 143 minutes (runs 99 to 106, `runs/20_release_2_1.rst`,
section 6).

Commit 2221939 adds a check of the core reset to the bench and to CI, and
the commits after it change documents and records alone. The whole
sign-off was run again on that commit: one
`make signoff SIGNOFF_JOBS=14` from 13:01 to 15:57 UTC on 26 December 2026
(175 minutes) ended with `make signoff: PASS`, all eight configurations
`SIGNOFF PASS` and all 22 measures passed, with every recorded figure equal
to release 2.2's (runs 134 to 141, `runs/22_reset_request.rst`, section 2).
Its layouts were built that day from an empty build folder on a machine that
had built nothing of the project before.

## Status

Release 2.2 is signed off: all eight configurations `SIGNOFF PASS` and all
22 measures passed in one `make signoff` of commit 330e1bd (runs 125 to
132, `runs/21_reset_entry.rst`, section 4), and again with the bench of
commit 2221939 (runs 134 to 141), whose figures equal those below. The
banks' RTL and
constraints are those of release 2.1, and every figure that the command records
for them equals release 2.1's. Only a `SIGNOFF PASS` from the sign-off command
counts as signed off.

- 1.125 GHz grade: `SIGNOFF PASS lookup_bank` (run 125, 28 passed),
  `SIGNOFF PASS range_indexer` (run 127, 29 passed), `SIGNOFF PASS
  lookup_bank_eco` (run 129, 29 passed, 30 cells added and none moved) and
  `SIGNOFF PASS range_indexer_eco` (run 131, 30 passed).
- 1.25 GHz grade: `SIGNOFF PASS lookup_bank_1250` (run 126, 28 passed),
  `SIGNOFF PASS range_indexer_1250` (run 128, 29 passed), `SIGNOFF PASS
  lookup_bank_1250_eco` (run 130, 29 passed, 48 cells added and none moved)
  and `SIGNOFF PASS range_indexer_1250_eco` (run 132, 30 passed), with the
  command's own power and IR checks on the workload at 800 ps.
- The measures of both grades passed in the same run: figures, scan flush
  and clock report of both levels, flat timing, four-state check, hand-off
  views of all four revisions with their check, the ECO measures (ECO size,
  both equivalence proofs, the unchanged ECO top, scan flush, flat timing
  and four-state check of the revision), and power by group of all four
  sign-off runs of each grade.
- `signoff/pending` is empty.
- The core reset run checks that a bank write completed before a core reset
  reads as cleared in every bank after it, and `make tb-reset-request-bad`,
  which CI runs, sees that check fail on a copy of the RTL whose bank
  requests reset high (`runs/22_reset_request.rst`, section 1).
- The CI command passed 14 of 14 on a clean clone of commit 2221939 with an
  empty HOME (22 minutes with `CI_JOBS=3`, beside the sign-off run).

The targets of the requirements are listed below for release 2.2, against
release 2.1 at 1.125 GHz. Timing figures are the sign-off command's, with
extracted parasitics, 5% OCV and the SRAMs' typical-only views derated by
10%, so every path through an SRAM is an estimate, as are power and IR drop.

| Target | Required | 2.1 at 1.125 GHz (015d143) | 2.2 at 1.125 GHz | 2.2 ECO, 1.125 GHz | 2.2 at 1.25 GHz | 2.2 ECO, 1.25 GHz | Runs (2.2) |
|---|---|---|---|---|---|---|---|
| Core clock at SS with OCV | 889 ps; grade 800 ps | bank +30.1 ps, top +11.1 ps | bank +30.1 ps, top +9.5 ps | bank +30.1 ps, top +9.5 ps | bank +22.3 ps, top +19.5 ps | bank +22.3 ps, top +19.5 ps | 125, 127, 129, 131; 126, 128, 130, 132 |
| Hold at FF | no violation | bank +8.7 ps, top +9.6 ps | bank +8.7 ps, top +7.7 ps | bank +6.4 ps, top +7.7 ps | bank +10.8 ps, top +8.1 ps | bank +10.7 ps, top +8.1 ps | same |
| Flat timing, both levels | met | setup +20.6 ps, hold +9.1 ps | setup +20.6 ps, hold +8.8 ps | setup +20.5 ps, hold +6.5 ps | setup +20.0 ps, hold +8.5 ps | setup +8.3 ps, hold +8.5 ps | measures |
| Event, hit and register links | 355 ps, 578 ps, 2.5 ns; grade 320 ps, 520 ps, 2.5 ns | met | met | met | met | met | 127, 131, 128, 132 |
| Top routed register skew, SS, TT, FF | within the tree builder's 63 ps | 50.6, 32.6, 44.1 ps | 46.2, 31.4, 30.6 ps | same layout | 30.7, 27.0, 29.3 ps | same layout | clock report |
| Outlines | 126.63 um square; 560.5 x 280.3 um | same | same | same | same | same | layout figures |
| Bank utilization at 126.63 um | 52%; grade at most 55% | 51.3% (4,194.1 um2) | 51.3% (4,194.1 um2) | 51.3% (4,197.6 um2) | 51.3% (4,197.8 um2) | 51.3% (4,202.5 um2) | 125, 129, 126, 130 |
| Placed cells, bank and top | reported by stage (`make LEVEL-cells`) | 20,812, 20,094 | 20,812, 19,894 | 20,836, 19,894 | 20,759, 19,260 | 20,796, 19,260 | layout figures |
| SLVT share | at most 32% at each level | bank 0.5%, top 2.1% | bank 0.5%, top 1.9% | bank 0.7% | bank 0.9%, top 3.6% | bank 1.2% | layout counts |
| Static IR drop | 0.5% bank, 1.5% top; grade 0.6%, 1.4% | 0.47%, 0.985% | 0.47%, 0.985% | 0.47%, 0.986% | 0.521%, 1.091% | 0.521%, 1.091% | as above |
| Power (`power_mw`) | reported; grade at 1.25 GHz | bank 39.43 mW, top 317.85 mW | bank 39.43 mW, top 317.89 mW | bank 39.44 mW, top 317.97 mW | bank 43.64 mW, top 351.95 mW | bank 43.65 mW, top 352.02 mW | as above |
| Clock network power | reported by group (`make power-groups`) | bank 1.222 mW, top 1.467 mW | bank 1.222 mW, top 1.498 mW | bank 1.226 mW, top 1.498 mW | bank 1.252 mW, top 1.715 mW | bank 1.254 mW, top 1.715 mW | as above |
| Event to last hit, sustained rate | at most 16 cycles; one event per cycle | 14, 1.000 | 14, 1.000 | 14; 15 or 16 after forced cycles | 14, 1.000 | 14; 15 or 16 after forced cycles | bench |
| ECO size | at most 300 cells added or moved per bank | | | 30 added, 0 moved | | 48 added, 0 moved, 11 removed, 41 resized to SLVT | 129, 130, ECO measures |
| Function | bench, coverage, mutants | 100%; 30 of 30 at both levels | 100%; 30 of 30 at both levels | 100%; 30 of 30 | 100%; 30 of 30 at both levels | 100%; 30 of 30 | 125 to 132, CI |
| `signoff/pending` | empty | empty | empty | empty | empty | empty | |

Standard cells' own power is the power of the clock, register and
combinational groups. The tops' clock trees are new in 2.2
(`runs/21_reset_entry.rst`, section 3): the 1.125 GHz top draws 2.1% more
clock power than in release 2.1, and the 1.25 GHz top 9.4% less, so that
its clock energy per cycle is now 3.0% above the 1.125 GHz top's, against
16.6% in release 2.1. Release 2.1's figures for both grades are in
`runs/20_release_2_1.rst`.

## Open

- The 1.125 GHz top's margins are +9.5 ps of setup, on the key link into
  bank 6 (`lookup_key`), and +7.7 ps of hold, on `scan_in[32]` in shift at
  FF, against release 2.1's +11.1 and +9.6 ps (runs 127 and 101). The key
  links (release 1.1: +16.9 ps) and the bank's 0.13 mW of clock power above
  release 1.1 come from the bank's chains ordered by clock gate, and are not
  mended: strip order costs about 750 hold cells a bank and broke the
  1.25 GHz top's setup.
- After power-up the top's outputs are undefined until the third edge of
  their clock with the reset low, since no synchronizer flop has a reset
  (interface datasheet, section 1); a gate-level run from a random start
  showed `reg_ack` high until then (run 121).
- A reset pulse that its synchronizer samples low at one edge alone lets
  the top, which leaves reset before the banks take theirs, pass the banks'
  old hit entries into later events. The interface datasheet's minimum pulse
  width (section 1) rules such a pulse out; the RTL is not changed for it,
  and the bench drives no pulse below that width.
- The bench accepts a fall of the outputs at the fourth edge after a reset
  pin falls, as the datasheet allows, but its two-state simulation cannot
  produce that case. When a reset cuts an event off before its last beat,
  the IDs of its earlier beats are checked for their shape alone, not
  against the model.
- The sign-off command noted the bench runs as over its 40 s in seven of
  runs 134 to 141 (40.4 to 63.5 s; the other 39.9 s), beside the measures
  and, in runs 134 and 135, a CI run, and in five of runs 125 to 132 (43.4
  to 63.5 s). The
  management clock of the bench runs at 5.001 ns, 200 ppm off its nominal
  5 ns, so that the crossings see every phase at 800 ps.
- The ECO revision still awaits the customer's approval of its update
  latency.
- Repeaters at the planned spacing of specification section 9.2 were not
  inserted. With the placer's detours gathered, the key and credit nets to
  the far banks met at both grades with the placer's own repeaters.
- The sign-off command compares the ECO tops with a `[frozen]` start only by
  netlist, because it refuses the base top's final DEF, which the ECO top
  copies (`frozen.start is the final layout itself`, runs 73, 92, 107 and
  133 with the command 1.6d). `make eco-top-unchanged` compares the DEF,
  netlist and parasitics byte for byte in its place, at both grades.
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
checks at both levels, the core reset run on a copy of the RTL whose bank
requests reset high (which must fail), the bank's flow through global
placement with its
checks, the equivalence proof of that netlist against the RTL, the floorplan
and scan check, the top's synthesis and the early sign-off of both levels.
For the 1.25 GHz grade it runs the lock, design and bench checks of both
levels at 800 ps, the bank's placement and early sign-off, and the top's
synthesis and early sign-off. A clean clone with an empty HOME passed 14 of
14 in 22 minutes at commit 2221939 with `CI_JOBS=3`, beside a whole
sign-off run.

Every target builds the 1.125 GHz grade in `build/`. With `GRADE=1250` the
same targets build the 1.25 GHz grade in `build/grade_1250/` and sign it off
with `signoff/LEVEL_1250.toml` and `signoff/LEVEL_1250_eco.toml`. Both grades run the same scripts and
constraints, and take their core period from `constraints/core_period.sdc`
(889 ps unless the grade sets 800 ps). Other targets:

| Target | Result |
|---|---|
| `make signoff` | from a clean checkout, every layout of both grades and both revisions, then the sign-off command on all eight configurations one after another with `--record`, with the measures of each grade beside them (figures, scan flush, clock reports, flat timing, four-state check, hand-off views of all four revisions with their check, the ECO measures), and power by group last; it prints all verdicts and its time, and fails if any failed |
| `make eco-rtl`, `make eco-tb`, `make eco-model` | the ECO revision's patched copy of the sources (`eco/*.patch`), its testbench runs and its pipeline model |
| `make lookup_bank_eco-gds`, `make range_indexer_eco-gds` | the ECO stage on the routed base bank, and the top with the ECO bank in place |
| `make eco-changes`, `make lookup_bank_eco-equiv` | the ECO's cells added, removed, resized and moved against the base bank (at most 300; `eco-changes-bad` must fail), and its equivalence proof against the patched RTL |
| `make eco-measures` | scan flush, flat timing and four-state check of the ECO revision |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, with a manifest (`HANDOFF_LEVELS="lookup_bank range_indexer lookup_bank_eco range_indexer_eco"` for both revisions, at either grade); `handoff-check`, and `handoff-check-bad` must fail |
| `make lookup_bank-gds`, `make range_indexer-gds` | a level's layout stages in `build/LEVEL/`, up to its GDS |
| `make lookup_bank-views` | the bank's abstract and its Liberty views at SS, TT and FF, one corner a session |
| `make LEVEL-figures` | outline, utilization, channels and threshold flavour shares of a final layout |
| `make LEVEL-cells`, `make LEVEL-hold-paths` | placed cells by the stage and kind that added them; the paths that the hold cells pad |
| `make LEVEL-scan-flush` | shift simulation of every chain of a level's layout netlist; `LEVEL-scan-flush-broken` must fail |
| `make LEVEL-clock-report` | clock insertion delay and register skew at SS, TT and FF |
| `make flat-timing` | both levels timed flat, each bank copy with its own parasitics; `flat-timing-bad` must fail |
| `make power-groups` | power of each sign-off run of the grade by clock network, registers, combinational cells and macros, summed against the run's total; `power-groups-bad` must fail |
| `make power-sources` | copies the top's bump feed points and its landings on the bank into the sign-off configurations |
| `make tb`, `make tb-xcheck` | every testbench run in Verilator at the grade's period, with the crossing phases of each run; the four-state check (`tb-xcheck-bad` must fail); `tb-period-bad` must see the bench's period check fail; `tb-reset-entry-bad` must see the reset runs fail on a copy of the RTL whose resets gate the outputs between clock edges; `tb-reset-request-bad` must see the core reset run fail on a copy whose bank requests reset high |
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
