#!/usr/bin/env python3
# =============================================================================
# eco_changes.py  Cells an ECO added, removed, resized or moved
# =============================================================================
"""Compares the COMPONENTS of a base DEF and an ECO DEF of one block and
counts the cells added, removed, resized (same name, other master) and moved
(same name, other place or orientation), against the specification's limit
of 300 cells added or moved per bank."""

import argparse
import fnmatch
import re
import sys

LIMIT = 300

# The specification plans a bank's cells as its placed cells (about 23,000,
# section 1), which leaves out fill, decap and taps, as the sign-off
# command's placed_cells does. These are therefore counted on their own and
# not toward the limit, unless --count-physical is given.
PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")
RULE = ("Rule: fill, decap and taps (FILLER*, DECAP*, TAPCELL*) are counted apart and not toward the limit,\n"
        "since the specification plans a bank's cells (about 23,000) without them.")
STRICT_RULE = "Rule: every cell counts toward the limit, fill, decap and taps included."

COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)"
    r"(?P<options>(?:\s+\+\s+(?:SOURCE\s+\w+|WEIGHT\s+\d+|REGION\s+\S+|HALO\s+(?:SOFT\s+)?[-\d\s]+"
    r"|ROUTEHALO\s+[-\d]+\s+\S+\s+\S+|PROPERTY\s+\S+\s+(?:\"[^\"]*\"|\S+)"
    r"|EEQMASTER\s+\S+|GENERATE\s+\S+(?:\s+\S+)?|MASKSHIFT\s+\d+"
    r"|(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+[NSEWF]{1,2}|UNPLACED))*)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEWF]{1,2})")


class DefError(Exception):
    pass


def read_components(path):
    """Returns {name: (master, status, x, y, orientation)} of a DEF."""
    try:
        handle = open(path, errors="strict")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    components = {}
    declared = None
    entry = ""
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if entry:
                    raise DefError(f"{path}:{start}: unfinished component: {entry[:80]}")
                break
            if not text:
                continue
            if not entry:
                if not text.startswith("-"):
                    raise DefError(f"{path}:{number}: unparsed COMPONENTS line: {text[:80]}")
                start = number
            entry = f"{entry} {text}".strip()
            if not entry.endswith(";"):
                continue
            match = COMPONENT.match(entry)
            if not match:
                raise DefError(f"{path}:{start}: unparsed COMPONENTS line: {entry[:80]}")
            placement = PLACEMENT.search(match.group("options"))
            if placement:
                status, x, y, orientation = placement.groups()
                value = (match.group("master"), status, int(x), int(y), orientation)
            else:
                value = (match.group("master"), "UNPLACED", None, None, None)
            name = match.group("name")
            if name in components:
                raise DefError(f"{path}:{start}: component {name} given twice")
            components[name] = value
            entry = ""
        else:
            raise DefError(f"{path}: no END COMPONENTS")
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} cells, {len(components)} read")
    return components


def physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL)


def compare(base, eco):
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name in sorted(set(eco) - set(base)):
        changes["added"].append((name, eco[name][0], ""))
    for name in sorted(set(base) - set(eco)):
        changes["removed"].append((name, base[name][0], ""))
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before[0] != after[0]:
            changes["resized"].append((name, after[0], f"was {before[0]}"))
        if before[2:] != after[2:]:
            changes["moved"].append((name, after[0], f"from {place(before)} to {place(after)}"))
    return changes


def place(value):
    _, status, x, y, orientation = value
    if x is None:
        return status
    return f"({x} {y}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO revision")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cells added or moved")
    parser.add_argument("--count-physical", action="store_true", help="count fill, decap and taps toward the limit")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except DefError as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        print("ECO CHANGES FAIL: a DEF could not be read in full", file=sys.stderr)
        return 2

    changes = compare(base, eco)
    lines = []
    for kind, entries in changes.items():
        for name, master, note in entries:
            group = "physical" if physical(master) else "logic"
            lines.append(f"{kind:<8} {group:<8} {name} {master} {note}".rstrip())
    lines.append("")
    lines.append(f"{'':<8} {'logic':>8} {'physical':>9} {'total':>7}")
    counted = 0
    for kind, entries in changes.items():
        logic = sum(1 for _, master, _ in entries if not physical(master))
        lines.append(f"{kind:<8} {logic:>8} {len(entries) - logic:>9} {len(entries):>7}")
        if kind in ("added", "moved"):
            counted += len(entries) if args.count_physical else logic
    lines.append("")
    lines.append(STRICT_RULE if args.count_physical else RULE)
    lines.append(f"added or moved: {counted} against at most {args.limit}")
    verdict = "PASS" if counted <= args.limit else "FAIL"
    lines.append(f"ECO CHANGES {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
