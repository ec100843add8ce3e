#!/usr/bin/env python3
# =============================================================================
# clock_tree.py  Insertion delay and skew of a level's clock tree
# =============================================================================
"""Gathers the sink arrivals that flow/common/clock_report.tcl writes for each
layout and corner into one text and JSON report, and judges the register skew
against the bound of the level's clock tree."""

import argparse
import json
import math
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
def read_record(path):
    record = {"sinks": {}, "leaf_drivers": [], "path": str(path)}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if ended:
            raise ParseError(f"{where}: text after the end line")
        if key in ("block", "def", "corner", "skew_setup", "skew_hold", "annotation") and len(words) == 2:
            record[key] = words[1]
        elif key == "parasitics" and len(words) >= 2:
            record[key] = " ".join(words[1:])
        elif key == "tree_max_skew_ps" and len(words) == 2:
            record[key] = float(words[1])
        elif key == "clock_pins" and len(words) == 2 and words[1].isdigit():
            record[key] = int(words[1])
        elif key == "sink" and len(words) == 5:
            clock, kind, pin, arrival = words[1:]
            if kind not in ("register", "macro"):
                raise ParseError(f"{where}: unknown sink kind {kind}")
            try:
                value = float(arrival)
            except ValueError:
                value = math.inf
            if not math.isfinite(value) or abs(value) > 1e6:
                raise ParseError(f"{where}: no arrival at {pin} ({arrival})")
            record["sinks"].setdefault(clock, {"register": [], "macro": []})[kind].append((pin, value))
        elif key == "leaf_driver" and len(words) == 2:
            record["leaf_drivers"].append(words[1])
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            raise ParseError(f"{where}: cannot read '{line.strip()}'")
    if not ended:
        raise ParseError(f"{path}: no end line, the session stopped early")
    for key in ("block", "def", "corner", "parasitics", "clock_pins", "skew_setup", "skew_hold"):
        if key not in record:
            raise ParseError(f"{path}: no {key} line")
    return record


def read_skew(path, kind):
    """Skew of each clock from the timer's own clock skew report."""
    skews = {}
    clock = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^Clock (\S+)\s*$", line)
        if found:
            clock = found.group(1)
            continue
        found = re.match(rf"^\s*(-?\d+(?:\.\d+)?) {kind} skew\s*$", line)
        if found and clock is not None:
            skews[clock] = float(found.group(1))
            clock = None
    if not skews:
        raise ParseError(f"{path}: no {kind} skew found")
    return skews


def read_unannotated(path):
    text = Path(path).read_text()
    if not re.search(r"Found \d+ unannotated drivers", text):
        raise ParseError(f"{path}: no count of unannotated drivers")
    return {line.strip() for line in text.splitlines() if line.startswith(" ")}


def summary(sinks):
    if not sinks:
        return None
    ordered = sorted(sinks, key=lambda item: item[1])
    values = [value for _, value in ordered]
    return {"count": len(values),
            "min_ps": round(values[0], 2),
            "mean_ps": round(sum(values) / len(values), 2),
            "max_ps": round(values[-1], 2),
            "skew_ps": round(values[-1] - values[0], 2),
            "min_pin": ordered[0][0],
            "max_pin": ordered[-1][0]}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", nargs="+", help="LAYOUT=FILE, one for each layout and corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    entries = []
    faults = []
    try:
        for item in arguments.records:
            layout, _, path = item.partition("=")
            if not path:
                raise ParseError(f"record '{item}' is not LAYOUT=FILE")
            record = read_record(path)
            if record["block"] != arguments.level:
                raise ParseError(f"{path}: record of {record['block']}, not {arguments.level}")
            setup = read_skew(record["skew_setup"], "setup")
            hold = read_skew(record["skew_hold"], "hold")
            if "annotation" in record:
                missing = read_unannotated(record["annotation"]) & set(record["leaf_drivers"])
                if missing:
                    faults.append(f"{layout} {record['corner']}: clock nets without parasitics, "
                                  f"driven by {' '.join(sorted(missing)[:4])}")
            if not any(kinds["register"] for kinds in record["sinks"].values()):
                raise ParseError(f"{path}: no register clock sinks")
            reached = {pin for kinds in record["sinks"].values() for sinks in kinds.values() for pin, _ in sinks}
            if len(reached) != record["clock_pins"]:
                faults.append(f"{layout} {record['corner']}: {record['clock_pins'] - len(reached)} "
                              f"register clock pins reached by no clock")
            clocks = {}
            for clock, kinds in sorted(record["sinks"].items()):
                clocks[clock] = {"registers": summary(kinds["register"]),
                                 "macros": summary(kinds["macro"]),
                                 "report_clock_skew_ps": {"setup": setup.get(clock), "hold": hold.get(clock)}}
            entries.append({"layout": layout, "def": record["def"], "corner": record["corner"],
                            "parasitics": record["parasitics"],
                            "tree_max_skew_ps": record.get("tree_max_skew_ps"), "clocks": clocks})
    except (ParseError, OSError) as error:
        print(f"clock_tree.py: {error}", file=sys.stderr)
        print("CLOCK REPORT FAIL")
        sys.exit(1)

    # Arrivals
    lines = [f"Clock tree of {arguments.level}", "",
             "Rising-edge arrival at the clock pins in ps, without derates or uncertainty.", ""]
    header = f"{'layout':<10} {'corner':<6} {'clock':<9} {'sinks':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'max-min':>7}"
    lines.append(header)
    for entry in entries:
        for clock, figures in entry["clocks"].items():
            for kind in ("registers", "macros"):
                figure = figures[kind]
                if figure is None:
                    lines.append(f"{entry['layout']:<10} {entry['corner']:<6} {clock:<9} {kind:<9} {0:>6}")
                    continue
                lines.append(f"{entry['layout']:<10} {entry['corner']:<6} {clock:<9} {kind:<9} {figure['count']:>6} "
                             f"{figure['min_ps']:>7.1f} {figure['mean_ps']:>7.1f} {figure['max_ps']:>7.1f} "
                             f"{figure['skew_ps']:>7.1f}")

    # Timer's skew and parasitics
    lines += ["", "Skew as the timer reports it over launch and capture pairs, clock gates included, in ps.", "",
              f"{'layout':<10} {'corner':<6} {'clock':<9} {'setup':>7} {'hold':>7}  parasitics"]
    for entry in entries:
        for clock, figures in entry["clocks"].items():
            skew = figures["report_clock_skew_ps"]
            setup = "-" if skew["setup"] is None else f"{skew['setup']:.1f}"
            hold = "-" if skew["hold"] is None else f"{skew['hold']:.1f}"
            lines.append(f"{entry['layout']:<10} {entry['corner']:<6} {clock:<9} {setup:>7} {hold:>7}  {entry['parasitics']}")

    # Limits
    lines += ["", "Register skew against the bound of the level's clock tree. Insertion delay has no limit."]
    judged = []
    for entry in entries:
        bound = entry["tree_max_skew_ps"]
        for clock, figures in entry["clocks"].items():
            skew = figures["registers"]["skew_ps"]
            if bound is None:
                faults.append(f"{entry['layout']} {entry['corner']}: the level sets no skew bound")
                continue
            passed = skew <= bound
            judged.append({"layout": entry["layout"], "corner": entry["corner"], "clock": clock,
                           "figure": "register_skew_ps", "value": skew, "limit": bound, "pass": passed})
            lines.append(f"{'PASS' if passed else 'FAIL'}  {entry['layout']:<10} {entry['corner']:<6} {clock:<9} "
                         f"register skew {skew:6.1f} ps, limit {bound:.1f} ps")
    for fault in faults:
        lines.append(f"FAIL  {fault}")

    verdict = "PASS" if not faults and all(item["pass"] for item in judged) else "FAIL"
    lines += ["", f"CLOCK REPORT {verdict}"]
    text = "\n".join(lines) + "\n"
    Path(arguments.text).write_text(text)
    Path(arguments.json).write_text(json.dumps({"level": arguments.level, "records": entries,
                                                "limits": judged, "faults": faults,
                                                "verdict": verdict.lower()}, indent=2) + "\n")
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
