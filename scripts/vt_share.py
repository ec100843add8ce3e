#!/usr/bin/env python3
# =============================================================================
# vt_share.py  Threshold flavour shares of a netlist or DEF
# =============================================================================
"""Threshold flavour shares of a gate netlist or DEF, against an SLVT limit."""

import argparse
import json
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|SRAM|L|R)\b")

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_verilog(text):
    # One instance a statement: the master is the first word.
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if words and CELL.fullmatch(words[0]):
            yield words[0]


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return
    for match in re.finditer(r"-\s+\S+\s+(\S+)", section.group(1)):
        yield match.group(1)


def count(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    masters = masters_in_def(text) if re.search(r"^DESIGN\s", text, re.M) else masters_in_verilog(text)
    counts = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        match = CELL.fullmatch(master)
        if not match or PHYSICAL.match(match.group(1)):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file", help="gate netlist (.v) or DEF")
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--json", help="write the counts and shares here")
    args = parser.parse_args()

    counts = count(args.file)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {args.file}", file=sys.stderr)
        return 2

    shares = {name: 100.0 * number / total for name, number in counts.items()}
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name, number in counts.items():
        print(f"{name:<8} {number:>8} {shares[name]:>6.1f}%")
    print(f"{'total':<8} {total:>8}")

    if args.json:
        with open(args.json, "w", encoding="utf-8") as handle:
            json.dump({"cells": counts, "total": total, "share_pct": shares, "max_slvt_pct": args.max}, handle, indent=2)

    if shares["SLVT"] > args.max:
        print(f"FAIL: SLVT is {shares['SLVT']:.1f}% of the cells, over {args.max:g}%")
        return 1
    print(f"PASS: SLVT is {shares['SLVT']:.1f}% of the cells, within {args.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
