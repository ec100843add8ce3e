#!/usr/bin/env python3
# =============================================================================
# cell_account.py  Placed cells by the stage and kind that added them
# =============================================================================
"""Count a level's final cells by the stage that first holds them.

Every stage of the flow writes a DEF. A cell belongs to the first stage
whose DEF holds its instance name, and its kind comes from its name (the
names that the repair, tree and tap commands give) or from its master.
"""

import argparse
import gzip
import re
import sys
from collections import OrderedDict, defaultdict

# Kinds by instance name, first match wins
NAME_KINDS = [
    (r"^(PHY_EDGE_ROW|TAP_|tap)", "tap"),
    (r"^FILLER", "filler"),
    (r"^(DECAP|decap)", "decap"),
    (r"^ANTENNA", "antenna diode"),
    (r"^hold", "hold buffer"),
    (r"^scan_hold", "scan hold buffer"),
    (r"^(clkbuf|clkload|clk_|cts_)", "clock tree"),
    (r"^clock_balance", "clock balance"),
    (r"^(sram_clock|macro_clock)", "clock tree"),
    (r"^load_slew", "slew and noise repair"),
    (r"^remap", "rebuilt logic"),
    (r"^scan_(in|out)_gate", "scan port gate"),
    (r"^(port_buffer|input|output)\d*", "port buffer"),
    (r"^(rebuffer|split|wire|max_length|max_cap|max_slew|fanout|buffer|gate_clone|clone)", "repeater or split"),
    (r"^(TIE|tie)", "tie"),
]

MASTER_KINDS = [
    (r"^TAPCELL", "tap"),
    (r"^FILLER", "filler"),
    (r"^DECAP", "decap"),
    (r"^TIE", "tie"),
    (r"^fakeram", "SRAM"),
    (r"^lookup_bank", "bank"),
]


# Readers
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if inside and stripped.startswith("- "):
                words = stripped.split()
                cells[words[1].replace("\\", "")] = words[2]
    if not inside:
        raise SystemExit(f"cell_account: no COMPONENTS section in {path}")
    return cells


def read_netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    count = 0
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                count += 1
    return count


# Classification
def kind_of(name, master):
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    for pattern, kind in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", nargs="+", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth", help="synthesized netlist, for its instance count")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    stages = OrderedDict()
    for entry in args.stages:
        name, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"cell_account: stage {entry} has no DEF")
        stages[name] = read_def_components(path)

    names = list(stages)
    final = stages[names[-1]]
    missing = sorted({master for master in final.values() if master not in sizes})
    if missing:
        raise SystemExit(f"cell_account: no LEF size for {', '.join(missing[:5])}")

    # First stage of each final cell
    origin = {}
    for cell in final:
        for stage in names:
            if cell in stages[stage]:
                origin[cell] = stage
                break

    # Stage by stage: added and removed
    print(f"Cells of {args.level} by stage")
    if args.synth:
        print(f"  synthesized netlist: {read_netlist_instances(args.synth)} instances")
    print(f"  {'stage':<16}{'total':>8}{'added':>8}{'removed':>9}{'resized':>9}")
    previous = {}
    for stage in names:
        current = stages[stage]
        added = len(current.keys() - previous.keys())
        removed = len(previous.keys() - current.keys())
        resized = sum(1 for cell in current.keys() & previous.keys() if current[cell] != previous[cell])
        print(f"  {stage:<16}{len(current):>8}{added if previous else 0:>8}{removed:>9}{resized:>9}")
        previous = current

    # Final cells by origin and kind
    table = defaultdict(lambda: [0, 0.0])
    for cell, master in final.items():
        key = (origin[cell], kind_of(cell, master))
        table[key][0] += 1
        table[key][1] += sizes[master]

    print()
    print(f"Final cells of {args.level} by the stage that added them")
    print(f"  {'stage':<16}{'kind':<20}{'cells':>8}{'area um2':>11}")
    total_cells = 0
    total_area = 0.0
    for stage in names:
        for (key_stage, kind), (count, area) in sorted(table.items()):
            if key_stage != stage:
                continue
            if kind == "filler":
                continue
            print(f"  {stage:<16}{kind:<20}{count:>8}{area:>11.1f}")
            total_cells += count
            total_area += area
    print(f"  {'all':<16}{'':<20}{total_cells:>8}{total_area:>11.1f}")
    placed = [cell for cell, master in final.items()
              if kind_of(cell, master) not in ("tap", "filler", "decap", "SRAM", "bank")]
    print(f"  placed standard cells without taps and fill: {len(placed)}, "
          f"{sum(sizes[final[cell]] for cell in placed):.1f} um2")

    # Names of the added cells that fell to the default kind
    print()
    print("Name stems of cells added after the first stage and counted as logic")
    stems = defaultdict(int)
    for cell, master in final.items():
        if origin[cell] != names[0] and kind_of(cell, master) == "logic":
            stems[re.sub(r"[\d_]+$", "", re.split(r"[./\[]", cell)[0])] += 1
    for stem, count in sorted(stems.items(), key=lambda item: -item[1])[:15]:
        print(f"  {stem:<30}{count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
