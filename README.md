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

The repository holds no tags. Releases 1.0 and 1.1 build from their commits.
The 1.25 GHz grade has no ECO revision, since the ECO still awaits the
customer's approval of its update latency.

## Status

The figures below come from one `make signoff SIGNOFF_JOBS=14` of commit
397b832, from a clean checkout with the lock beside it, in which nothing else
was pulled in while it ran (runs 77 to 82 in `runs/index.rst`). Its flow
and design are those of commit 09bf14c, whose release run (runs 66 to 71)
gave the same sign-off figures, and it adds the power stand-in measure.
The commits after it change documents, records and the text of
`signoff/pending` only. Only a `SIGNOFF PASS` from the sign-off command counts as signed off.

- 1.125 GHz grade, base revision: `SIGNOFF PASS lookup_bank` (run 77, 28
  passed) and `SIGNOFF PASS range_indexer` (run 79, 29 passed).
- 1.125 GHz grade, ECO revision: `SIGNOFF PASS lookup_bank_eco` (run 81, 29
  passed) and `SIGNOFF PASS range_indexer_eco` (run 82, 30 passed).
- 1.25 GHz grade: `SIGNOFF OPEN lookup_bank_1250` (run 78, 26 passed, power
  and ir open) and `SIGNOFF OPEN range_indexer_1250` (run 80, 26 passed,
  power, ir and levels open, the last because the bank is open). Every
  timing, layout, DRC, LVS, clock, function and lock check of the grade
  passed. The grade is not signed off. The power and IR checks cannot run,
  because the locked testbench clocks `core_clk` at a fixed 0.889 ns and
  fails any other `+period_ns`, so no workload run exists at 800 ps. The five
  items stand in `signoff/pending`. The project's stand-in measure
  (`make GRADE=1250 power-standin`) gives the grade's power and static drop
  on its own routed layouts with the locked workload's activity per cycle:
  bank 43.66 mW and 0.527%, top 352.33 mW and 0.810%, within 0.6% and 1.4%
  (`runs/19_grade_power.rst`). It is a measure of the project's, not a
  sign-off.
- The measures of `make signoff` (at each grade: figures, scan flush and
  clock report of both levels, flat timing, four-state check, hand-off views
  with their check and the power stand-in; at 1.125 GHz also the ECO
  measures). In the release run all eleven 1.125 GHz measures passed, the
  ECO measures among them (ECO size, both equivalence proofs, the unchanged
  ECO top, scan flush, flat timing and the four-state check). The 1.25 GHz
  measures were still running when these figures were written, so the run's
  total time and exit status are not given here. The ten 1.25 GHz measures passed in a separate
  run on the same grade's layouts, rebuilt from commit 306b7f9, whose flow is
  the release's. The release run of 09bf14c had passed all 19 measures but
  the stand-in.
- A first release run of commit 9a5a193 (runs 63 to 65) signed off both
  1.125 GHz levels and failed at the ECO bank, by 8.6 ps of setup and a stale
  `[frozen]` entry. Commit 09bf14c mends both, and the release was run again
  from it.

The targets of the requirements and of release 2.0 are listed below against
release 1.1 and both grades of release 2.0. Timing figures are the sign-off
command's, with extracted parasitics, 5% OCV and the SRAMs' typical-only
views derated by 10%, so every path through an SRAM is an estimate, as are
power and IR drop.

| Target | Required | 1.1 (be7b837) | 2.0 at 1.125 GHz (397b832) | 2.0 ECO, 1.125 GHz | 2.0 at 1.25 GHz (397b832) | Run |
|---|---|---|---|---|---|---|
| Core clock at SS with OCV | 889 ps; grade 800 ps | bank +30.5 ps, top +17.0 ps | bank +30.1 ps, top +10.3 ps | bank +30.1 ps, top +10.3 ps | bank +22.3 ps, top +7.7 ps | 77, 79; 81, 82; 78, 80 |
| Hold at FF | no violation | bank +6.9 ps, top +9.6 ps | bank +8.7 ps, top +4.2 ps | bank +6.4 ps, top +4.2 ps | bank +10.8 ps, top +8.8 ps | same |
| Flat timing, both levels | met | setup +19.8 ps, hold +8.4 ps | setup +20.6 ps, hold +9.1 ps | setup +20.5 ps, hold +6.5 ps | setup +20.0 ps, hold +9.6 ps | flat timing |
| Event, hit and register links | 355 ps, 578 ps, 2.5 ns; grade 320 ps, 520 ps, 2.5 ns | met | met (event link constrained at 356 ps) | met | met | 79, 82, 80 |
| Port registers | within 44.5 ps of the mean | bank 7.2 ps, top 18.2 ps | bank 7.0 ps, top 19.0 ps | same layouts | bank 8.7 ps, top 19.5 ps | 77 to 80 |
| Top routed register skew, SS, TT, FF | within the tree builder's 63 ps | 52.6, 33.1, 40.6 ps | 50.6, 32.6, 44.1 ps | same layout | 38.2, 27.7, 35.8 ps | clock report |
| Outlines | 126.63 um square; 560.5 x 280.3 um | same | same | same | same | layout figures |
| Bank utilization at 126.63 um | 52%; grade at most 55% | 51.6% | 51.3% (4,194.1 um2 of cells) | 51.3% (4,197.6 um2) | 51.3% (4,197.8 um2) | 77, 81, 78 |
| Placed cells, bank and top | reported by stage (`make LEVEL-cells`) | 21,664, 20,195 | 20,812, 20,154 | 20,836, 20,154 | 20,759, 19,990 | 77 to 81 |
| Bank hold cells | reported before and after the chain order | 1,310 | 573 | | 694 (1,354 in strip order) | record of runs 57 to 65 |
| SLVT share | at most 32% at each level | bank 0.4%, top 2.1% | bank 0.5%, top 2.1% | bank 0.7% | bank 0.9%, top 3.0% | layout figures |
| Static IR drop | 0.5% bank, 1.5% top; grade 0.6%, 1.4% | 0.47%, 0.98% | 0.47%, 0.98% | 0.47%, same top | open (pending); stand-in 0.527%, 0.810% | 77, 79, 81; stand-in |
| Power (`power_mw`) | reported; grade at 1.25 GHz | bank 39.28 mW, top 316.62 mW | bank 39.41 mW, top 317.70 mW | bank 39.42 mW | open (pending); stand-in 43.66 mW, 352.33 mW | same |
| Standard cells' own power | reported | bank 1.48 mW, top 2.424 mW | bank 1.64 mW, top 2.42 mW | | stand-in 1.73 mW, 3.06 mW | same |
| Event to last hit, sustained rate | at most 16 cycles; one event per cycle | 14, 1.000 | 14, 1.000 | 14; 15 or 16 after forced cycles | 14, 1.000 (the same design) | bench |
| ECO size | at most 300 cells added or moved per bank | | | 30 added, 0 moved, 6 removed, 35 resized to SLVT | no ECO revision | 81 |
| Function | bench, coverage, mutants | 100%; 30 of 30 | 100%; 30 of 30 at both levels | same | same benches, passed unchanged | 77 to 82 |

The standard cells' own power is `power_mw` less the SRAMs in a bank, and
less eight banks at the top. The 2.0 figures at 1.125 GHz moved from 1.1's:
the top's setup slack fell from +17.0 to +10.3 ps and its hold slack from
+9.6 to +4.2 ps, and power rose by 0.13 mW in the bank and 1.08 mW at the
top. Release 1.1 had aimed at +5 ps of hold at every level; release 2.0 sets
no such aim, and the figure is listed as open below.


## Open

- The 1.25 GHz grade's power and IR checks (five rows in `signoff/pending`,
  with the top's levels check, which reads the bank's verdict): the locked
  testbench runs the core clock at a fixed 0.889 ns, so the sign-off command
  has no workload at 800 ps. Three attempts are recorded in
  `runs/19_grade_power.rst`: the locked workload (runs 67 and 69), the same
  run given `+period_ns=0.800`, which the testbench refuses (run 72), and the
  project's stand-in measure (bank 43.66 mW and 0.527%, top 352.33 mW and
  0.810%, against 0.6% and 1.4%). At 1.125 GHz the stand-in reads power
  within 0.05% of the sign-off's and the top's drop 0.21 points lower
  (0.766% against 0.98%), so its top drop at 1.25 GHz is best read as about
  1.0%. It is not a sign-off.
- The 1.125 GHz top holds +4.2 ps of hold at FF (1.1: +9.6 ps) and +10.3 ps
  of setup (1.1: +17.0 ps), and its power rose by 1.08 mW.
- The 1.25 GHz grade has no ECO revision. The ECO revision still awaits the
  customer's approval of its update latency.
- Repeaters at the planned spacing of specification section 9.2 were not
  inserted. With the placer's detours gathered, the key and credit nets to
  the far banks met at both grades with the placer's own repeaters.
- The sign-off command compares the ECO top with a `[frozen]` start only by
  netlist, because it refuses the base top's final DEF, which the ECO top
  copies (`frozen.start is the final layout itself`; tried again with the
  command 1.6d, also with a copy of the DEF at another path, run 73). `make eco-top-unchanged` compares the DEF, netlist and
  parasitics byte for byte in its place.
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
For the 1.25 GHz grade it runs the lock and design checks of both levels,
the bank's placement and early sign-off, and the top's synthesis and early
sign-off. A clean clone with an empty HOME passed 13 of 13 in 11.6 minutes
at commit f56f0ad with `CI_JOBS=4`, beside a sign-off run.

Every target builds the 1.125 GHz grade in `build/`. With `GRADE=1250` the
same targets build the 1.25 GHz grade in `build/grade_1250/` and sign it off
with `signoff/LEVEL_1250.toml`. Both grades run the same scripts and
constraints, and take their core period from `constraints/core_period.sdc`
(889 ps unless the grade sets 800 ps). Other targets:

| Target | Result |
|---|---|
| `make signoff` | from a clean checkout, both levels of both revisions at 1.125 GHz and both levels of the 1.25 GHz grade to GDS, the sign-off command on each with `--record`, then the measures of each grade (figures, scan flush, clock reports, flat timing, four-state check, hand-off views with their check, the power stand-in, and at 1.125 GHz the ECO measures); it prints all verdicts and fails if any failed, so it fails while a row stands in `signoff/pending` |
| `make eco-rtl`, `make eco-tb`, `make eco-model` | the ECO revision's patched copy of the sources (`eco/*.patch`), its testbench runs and its pipeline model |
| `make lookup_bank_eco-gds`, `make range_indexer_eco-gds` | the ECO stage on the routed base bank, and the top with the ECO bank in place |
| `make eco-changes`, `make lookup_bank_eco-equiv` | the ECO's cells added, removed, resized and moved against the base bank (at most 300; `eco-changes-bad` must fail), and its equivalence proof against the patched RTL |
| `make eco-measures` | scan flush, flat timing and four-state check of the ECO revision |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, with a manifest (`HANDOFF_LEVELS="lookup_bank range_indexer lookup_bank_eco range_indexer_eco"` for both revisions); `handoff-check`, and `handoff-check-bad` must fail |
| `make lookup_bank-gds`, `make range_indexer-gds` | a level's layout stages in `build/LEVEL/`, up to its GDS |
| `make lookup_bank-views` | the bank's abstract and its Liberty views at SS, TT and FF, one corner a session |
| `make LEVEL-figures` | outline, utilization, channels and threshold flavour shares of a final layout |
| `make LEVEL-cells`, `make LEVEL-hold-paths` | placed cells by the stage and kind that added them; the paths that the hold cells pad |
| `make LEVEL-scan-flush` | shift simulation of every chain of a level's layout netlist; `LEVEL-scan-flush-broken` must fail |
| `make LEVEL-clock-report` | clock insertion delay and register skew at SS, TT and FF |
| `make flat-timing` | both levels timed flat, each bank copy with its own parasitics; `flat-timing-bad` must fail |
| `make power-standin` | workload power and static IR drop of both levels from the locked workload on the routed netlists, at the grade's period (the stand-in for the grade's open checks); `power-standin-bad` must fail |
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
