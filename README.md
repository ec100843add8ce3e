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

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | b6280d2 | Both revisions signed off at both levels at the frozen outlines |
| 1.1 | be7b837 | Estimates from the extraction rules, no noise cures, hold repair on fresh routes with delay cells, chains by clock gate, the top's tree balanced at SS and FF, threshold swap after routing: the top from 32,281 to 20,195 placed cells, the bank from 52.6% to 51.6% utilization |

The repository holds no tags. Release 1.0 builds from its commit.

## Status

The figures below come from one `make signoff` from a clean checkout with
the lock beside it, of commit be7b837 as described below (runs 51 to 54 in
`runs/index.rst`).
Only a `SIGNOFF PASS` from the sign-off command counts as signed off.

- Signed off at the frozen outlines, both revisions at both levels:
  `SIGNOFF PASS lookup_bank` (run 51), `SIGNOFF PASS range_indexer` (run 52),
  `SIGNOFF PASS lookup_bank_eco` (run 53) and `SIGNOFF PASS range_indexer_eco`
  (run 54), with the lock compared at every level.
- Every project measure of `make signoff` passed: layout figures, scan flush
  of every chain of both levels and both revisions, the clock reports of both
  levels, flat timing of both revisions, the four-state check, the ECO's
  change count and equivalence, and the byte comparison of the ECO top with
  the base top. `signoff/pending` is empty. The run took 128 minutes with
  `SIGNOFF_JOBS=8`.
- The run started at commit 8411e69. Commit be7b837, which changes only the
  ECO top's `[frozen]` table and adds its byte comparison, was pulled into the
  checkout while the base top was being signed off, so the ECO top's sign-off
  and the measures ran on be7b837. No layout script or source differs between
  the two commits.
- The hand-off views of all four levels were written from these layouts and
  passed `make handoff-check`.

The targets of the requirements and of release 1.1 are listed below against
the measured figures of both releases. Timing figures are the sign-off
command's, with extracted parasitics, 5% OCV and the SRAMs' typical-only
views derated by 10%, so every path through an SRAM is an estimate, as are
power and IR drop.

| Target | Required | Release 1.0 (b6280d2) | Release 1.1 base | Release 1.1 ECO | Run |
|---|---|---|---|---|---|
| Core clock at SS with OCV | 889 ps | bank +66.9 ps, top +5.2 ps | bank +30.5 ps, top +17.0 ps | bank +30.5 ps, top +17.0 ps | 51, 52; 53, 54 |
| Hold at FF | no violation, 1.1: at least +5 ps | bank +9.0 ps, top +6.3 ps | bank +6.9 ps, top +9.6 ps | bank +6.7 ps, top +9.6 ps | 51, 52; 53, 54 |
| Flat timing, both levels | met | setup +11.0 ps, hold +5.3 ps inside | setup +19.8 ps, hold +8.4 ps | setup +19.8 ps, hold +8.4 ps | flat timing of 52, 54 |
| Management clock, scan shift | 200 MHz, 100 MHz | met | met in both modes | met | 51 to 54 |
| Setup and hold uncertainty | 27 ps, 8 ps | in every mode's constraints | same | same | |
| Full scan, clock gating | both | all chains flushed | bank 4 chains of 1,656 flops; top 35 chains, 57,897 flops; all flushed | bank chain 1 of 1,660 flops; top 57,929 flops; all flushed | scan flush |
| Port registers | within 44.5 ps of the mean | top 21.1 ps (run 34) | bank 7.2 ps, top 18.2 ps | same | 51, 52 |
| Event, hit and register links | 355 ps, 578 ps, 2.5 ns | met | met | met | 52, 54 |
| Top outline | 2:1, two rows of four, channels at most 10 um | 560.5 x 280.3 um, 9.978 um | same | same | layout figures |
| Bank utilization at 126.63 um | 52%, 1.1: at most 52.0% | 52.6% (run 31) | 51.6% (4,252.2 um2 of cells) | 51.6% (4,255.7 um2) | 51, 53 |
| Top routed register skew at SS | 1.1: within the tree builder's 63 ps | 90.8 ps (run 34) | 52.6 ps (TT 33.1, FF 40.6) | same layout | clock report |
| Top placed cells | 1.1: at most 22,000 | 32,281 (run 34) | 20,195 | same layout | layout figures |
| Bank placed cells | | 22,962 (run 31) | 21,664 | 21,688 | 51, 53 |
| All levels, placed cells | about 197,000 | 216,000 | 193,507 | | |
| SLVT share | at most 32% at each level | bank 0.8%, top 8.5% (runs 31, 34) | bank 0.4%, top 2.1% | ECO adds 1 SLVT cell | layout figures |
| Static IR drop | 2% per rail, 0.5% bank and 1.5% top | bank 0.47%, top 0.99% | bank 0.47%, top 0.98% | same | 51, 52 |
| Power (`power_mw`) | 1.1: none higher | bank 39.47 mW, top 318.15 mW | bank 39.28 mW, top 316.62 mW | bank 39.28 mW, top 316.68 mW | 51, 52; 53, 54 |
| Standard cells' own power | 1.1: none higher | bank 1.67 mW, top 2.420 mW | bank 1.48 mW, top 2.424 mW | | 51, 52 |
| Event to last hit | at most 16 cycles | 14 | 14 (`FIGURE latency_cycles`) | 14; 15 after one forced cycle, 16 after two in a burst | bench |
| Sustained rate | one event per cycle | 1.000 | 1.000 (`FIGURE events_per_cycle`) | 1.000 | bench `workload` |
| Update latency | approved by the customer | unbounded under traffic | unbounded under traffic | 17 cycles in the pending register | ECO bench `bound` |
| ECO size | at most 300 cells added or moved per bank | 30 added, 0 moved | | 30 added, 0 moved, 6 removed | 53 |
| Function | bench, coverage, mutants | 100%; 30 of 30 | 100% lines and branches; mutants 30 of 30 at both levels | same | 51 to 54 |

The standard cells' own power is `power_mw` less the SRAMs' 37.8 mW in a
bank, and less eight banks at the top. The ECO bank's 30 added cells include
one SLVT gate.

## Open

- The top's standard cells draw 2.424 mW against 2.420 mW in release 1.0,
  0.004 mW more, against the release's aim that no power figure rise. The
  two-corner clock balance puts 862 balance buffers in the tree against 634.
  Every other power figure fell.
- Repeaters at a planned spacing were not tried. Specification section 9.2
  derives the spacing (169 um on M6), and the record of release 1.0 shows
  that the spine's repeaters are set by their loads and timing, not by length.
- The sign-off command compares the ECO top with a `[frozen]` start only by
  netlist, because it refuses the base top's final DEF, which the ECO top
  copies (`frozen.start is the final layout itself`). `make eco-top-unchanged`
  compares the DEF, netlist and parasitics byte for byte in its place.
- The ECO revision awaits the customer's approval of its update latency.
- Mutants that the benches cannot see: the loss counter's reset (the counter
  clears whenever no update waits) and the scan input gates (scan_enable is
  low in every functional run); the scan flush covers the gates.
- The bank's chains stay in strip order, and about 700 of its 1,310 hold
  cells pad scan inputs; the order by clock gate was applied at the top only.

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
| `make signoff` | from a clean checkout, both levels of both revisions at 1.125 GHz and both levels of the 1.25 GHz grade to GDS, the sign-off command on each with `--record`, then the measures of each grade (figures, scan flush, clock reports, flat timing, four-state check, hand-off views with their check, and at 1.125 GHz the ECO measures); it prints all verdicts and fails if any failed, so it fails while a row stands in `signoff/pending` |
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
