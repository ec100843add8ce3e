#!/usr/bin/env python3
# =============================================================================
# power_summary.py  Stand-in power and IR figures of a speed grade
# =============================================================================
"""Gathers the workload run, the clock of its dump and the power sessions of
each level into one table, and judges the annotated share and the static IR
drop against their limits. Exit 1 when a figure misses, 2 when an input is
missing or cannot be read."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Workload run and its clock
# -----------------------------------------------------------------------------
def read_simulation(path):
    lines = Path(path).read_text().splitlines()
    figures = {}
    for line in lines:
        found = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if found:
            figures[found.group(1)] = found.group(2)
    cycles = None
    for line in lines:
        found = re.match(r"^note: \w+: \d+ events, \d+ beats, (\d+) core cycles$", line)
        if found:
            cycles = int(found.group(1))
    ending = [line for line in lines if not line.startswith("- ")]
    passed = bool(ending) and ending[-1] == "BENCH PASS"
    return {"passed": passed, "figures": figures, "cycles": cycles,
            "failures": [line for line in lines if line.startswith("BENCH FAIL")]}


def read_pairs(path, keys):
    pairs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in keys:
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        pairs[words[0]] = words[1]
    missing = [key for key in keys if key not in pairs]
    if missing:
        raise ParseError(f"{path}: no {' '.join(missing)}")
    return pairs


# -----------------------------------------------------------------------------
# Session record
# -----------------------------------------------------------------------------
def read_record(path):
    record = {"macros": [], "blocks": [], "sources": {}}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        if ended:
            raise ParseError(f"{where}: text after the end line")
        key = words[0]
        try:
            if key in ("level", "corner", "def", "spef", "vcd", "scope") and len(words) == 2:
                record[key] = words[1]
            elif key in ("period_ps", "supply_v", "design_mw", "cells_mw", "total_mw") and len(words) == 2:
                record[key] = float(words[1])
            elif key == "macro" and len(words) == 5:
                record["macros"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif key == "block" and len(words) == 5:
                record["blocks"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif key == "sources" and len(words) >= 5:
                record["sources"][words[1]] = int(words[2])
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"{where}: cannot read '{line}'") from None
    if not ended:
        raise ParseError(f"{path}: no end line")
    for key in ("level", "corner", "period_ps", "supply_v", "design_mw", "cells_mw", "total_mw"):
        if key not in record:
            raise ParseError(f"{path}: no {key}")
    for net in ("VDD", "VSS"):
        if not record["sources"].get(net):
            raise ParseError(f"{path}: no feed points of {net}")
    return record


# -----------------------------------------------------------------------------
# Session log
# -----------------------------------------------------------------------------
def sections(path):
    """Lines of each '== NAME' ... '== end NAME' section of a session log."""
    found = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        closing = re.match(r"^== end (.+)$", line)
        opening = re.match(r"^== (.+)$", line)
        if closing:
            if closing.group(1) != name:
                raise ParseError(f"{path}:{number}: '{line}' closes no open section")
            name = None
        elif opening:
            if name is not None:
                raise ParseError(f"{path}:{number}: section '{name}' is not closed")
            name = opening.group(1)
            found[name] = []
        elif name is not None:
            found[name].append((number, line))
    if name is not None:
        raise ParseError(f"{path}: section '{name}' is not closed")
    return found


def tool_message(line):
    return re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", line)


def read_annotation(path, lines):
    counts = {}
    warnings = []
    for number, line in lines:
        if tool_message(line):
            if line.startswith("[WARNING"):
                warnings.append(line)
            continue
        if re.match(r"^Annotated \d+ pin activities\.$", line) or not line.strip():
            continue
        found = re.match(r"^(\w+)\s+(\d+)$", line)
        if not found:
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        counts[found.group(1)] = int(found.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise ParseError(f"{path}: the activity annotation has no pin counts")
    total = sum(counts.values())
    return {"counts": counts, "pins": total, "share": 100.0 * (total - counts["unannotated"]) / total,
            "warnings": warnings}


def read_power(path, lines):
    groups = {}
    warnings = []
    for number, line in lines:
        found = re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%$", line)
        if found and found.group(1) in GROUPS:
            groups[found.group(1)] = [float(value) * 1e3 for value in found.group(2, 3, 4, 5)]
        elif tool_message(line):
            warnings.append(line)
        elif re.match(r"^\s*Group\s+Internal", line) or re.match(r"^\s+Power\s+Power", line) \
                or re.match(r"^-+$", line) or re.match(r"^\s+[\d.]+%\s+[\d.]+%\s+[\d.]+%$", line) \
                or not line.strip():
            continue
        else:
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ParseError(f"{path}: the power report has no {' '.join(missing)} row")
    return {"groups": groups, "warnings": warnings}


IR_FIELDS = {"Net": "net", "Corner": "corner", "Total power": "watts", "Supply voltage": "supply_v",
             "Worstcase voltage": "worst_v", "Average voltage": "average_v",
             "Average IR drop": "average_drop_v", "Worstcase IR drop": "worst_drop_v",
             "Percentage drop": "percent"}


def read_drop(path, lines):
    reports = {}
    current = None
    warnings = []
    for number, line in lines:
        if line.startswith("########## IR report"):
            current = {}
        elif re.match(r"^#+$", line):
            if current is None or "net" not in current:
                raise ParseError(f"{path}:{number}: an IR report without its net")
            reports[current["net"]] = current
            current = None
        elif current is not None:
            found = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)(?:\s*(V|W|%))?$", line)
            if not found or found.group(1) not in IR_FIELDS:
                raise ParseError(f"{path}:{number}: cannot read '{line}'")
            key = IR_FIELDS[found.group(1)]
            try:
                current[key] = found.group(2) if key in ("net", "corner") else float(found.group(2))
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read '{line}'") from None
        elif tool_message(line):
            if line.startswith("[WARNING"):
                warnings.append(line)
        elif line.strip():
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
    for net in ("VDD", "VSS"):
        if net not in reports:
            raise ParseError(f"{path}: no IR report of {net}")
        missing = [key for key in ("watts", "supply_v", "worst_drop_v") if key not in reports[net]]
        if missing:
            raise ParseError(f"{path}: the IR report of {net} has no {' '.join(missing)}")
    return {"reports": reports, "warnings": warnings}


def read_level(name, limits_path, record_path, log_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise ParseError(f"{limits_path}: no limits.ir_drop_pct") from None
    record = read_record(record_path)
    if record["level"] != name:
        raise ParseError(f"{record_path}: record of {record['level']}, not {name}")
    found = sections(log_path)
    for section in ("activity annotation", "power", "ir drop"):
        if section not in found:
            raise ParseError(f"{log_path}: no '{section}' section")
    level = {"name": name, "limit": limit, "record": record,
             "annotation": read_annotation(log_path, found["activity annotation"]),
             "power": read_power(log_path, found["power"]),
             "drop": read_drop(log_path, found["ir drop"])}

    # The tool's own totals must agree with the record.
    reported = level["power"]["groups"]["Total"][3]
    if abs(reported - record["design_mw"]) > 0.005 * max(reported, 1e-3):
        raise ParseError(f"{log_path}: report_power gives {reported:.3f} mW, the record {record['design_mw']:.3f} mW")
    for net, report in level["drop"]["reports"].items():
        if abs(report["watts"] * 1e3 - record["total_mw"]) > 0.01 * record["total_mw"]:
            raise ParseError(f"{log_path}: the {net} drop took {report['watts'] * 1e3:.2f} mW, "
                             f"the level {record['total_mw']:.2f} mW")
    supply = level["drop"]["reports"]["VDD"]["supply_v"]
    if abs(supply - record["supply_v"]) > 0.005:
        raise ParseError(f"{log_path}: the drop analysis took {supply} V, the libraries give {record['supply_v']} V")
    level["percent"] = {net: 100.0 * report["worst_drop_v"] / record["supply_v"]
                        for net, report in level["drop"]["reports"].items()}
    return level


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(levels):
    rows = [("Level", "Seq mW", "Comb mW", "Clock mW", "Cells mW", "SRAM Lib mW", "SRAM est mW",
             "Banks mW", "Total mW", "Annotated", "VDD %", "VSS %", "Limit %")]
    for level in levels:
        groups = level["power"]["groups"]
        record = level["record"]
        macros = record["macros"]
        blocks = record["blocks"]
        rows.append((level["name"],
                     f"{groups['Sequential'][3]:.3f}", f"{groups['Combinational'][3]:.3f}",
                     f"{groups['Clock'][3]:.3f}", f"{record['cells_mw']:.3f}",
                     f"{sum(macro[2] for macro in macros):.3f}" if macros else "",
                     f"{sum(macro[3] for macro in macros):.3f}" if macros else "",
                     f"{sum(block[3] for block in blocks):.2f}" if blocks else "",
                     f"{record['total_mw']:.2f}", f"{level['annotation']['share']:.2f}%",
                     f"{level['percent']['VDD']:.3f}", f"{level['percent']['VSS']:.3f}",
                     f"{level['limit']:g}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--simulation", required=True, help="log of the workload run")
    parser.add_argument("--clock", required=True, help="clock record of power_activity.py")
    parser.add_argument("--level", action="append", required=True, help="NAME:LIMITS:RECORD:LOG")
    parser.add_argument("--min-annotated", type=float, required=True, help="least share of annotated pins, %%")
    parser.add_argument("--ir-limit", action="append", default=[], help="NAME=PCT in place of the limits file's")
    parser.add_argument("--seconds", help="folder of step run times, one file a step")
    parser.add_argument("--text", help="copy of the report")
    arguments = parser.parse_args()

    try:
        overrides = {}
        for item in arguments.ir_limit:
            name, _, value = item.partition("=")
            overrides[name] = float(value)
        simulation = read_simulation(arguments.simulation)
        clock = read_pairs(arguments.clock, ("clock", "dump_period_ps", "period_ps", "cycles", "dump_end_ns", "scaled"))
        levels = []
        for item in arguments.level:
            parts = item.split(":")
            if len(parts) != 4:
                raise ParseError(f"level '{item}' is not NAME:LIMITS:RECORD:LOG")
            level = read_level(*parts)
            if level["name"] in overrides:
                level["limit"] = overrides.pop(level["name"])
            levels.append(level)
        if overrides:
            raise ParseError(f"--ir-limit names no level: {' '.join(overrides)}")
        seconds = {}
        if arguments.seconds:
            for path in sorted(Path(arguments.seconds).iterdir()):
                seconds[path.name] = int(path.read_text().split()[0])
    except (ParseError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"POWER STAND-IN ERROR grade {arguments.grade}: {error}")
        return 2

    faults = []
    if not simulation["passed"]:
        faults.append("the workload run did not end in BENCH PASS"
                      + (f" ({simulation['failures'][0]})" if simulation["failures"] else ""))
    # A dump read as it is keeps the bench's clock, whose half period the
    # bench's 1 ps precision rounds (445 ps for 444.5 ps).
    slack_ps = 0.0 if clock["scaled"] == "yes" else 2.0
    if abs(float(clock["period_ps"]) - arguments.period_ps) > slack_ps:
        faults.append(f"the activity is at {clock['period_ps']} ps, not {arguments.period_ps:g} ps")
    for level in levels:
        record = level["record"]
        if record["period_ps"] != arguments.period_ps:
            faults.append(f"{level['name']}: timed at {record['period_ps']:g} ps")
        if level["annotation"]["share"] < arguments.min_annotated:
            faults.append(f"{level['name']}: {level['annotation']['share']:.2f}% of pins annotated, "
                          f"below {arguments.min_annotated:g}%")
        for net, percent in level["percent"].items():
            if percent > level["limit"]:
                faults.append(f"{level['name']}: {net} drops {percent:.3f}%, above {level['limit']:g}%")

    first = levels[0]["record"]
    lines = [f"Stand-in power and static IR drop, grade {arguments.grade}, "
             f"core_clk {arguments.period_ps:g} ps, {first['corner']} at {first['supply_v']:g} V", ""]
    lines.append(f"workload run: {'BENCH PASS' if simulation['passed'] else 'not passed'}, "
                 f"{simulation['cycles']} core cycles, "
                 + ", ".join(f"{key} {value}" for key, value in sorted(simulation["figures"].items())))
    lines.append(f"activity: {clock['cycles']} core_clk cycles of {clock['dump_period_ps']} ps in the dump, "
                 + (f"time axis scaled to {clock['period_ps']} ps" if clock["scaled"] == "yes" else "read as it is"))
    lines.append("")
    lines += table(levels)
    lines.append("")
    for level in levels:
        record = level["record"]
        counts = level["annotation"]["counts"]
        lines.append(f"{level['name']}: {level['annotation']['pins']} pins, "
                     + ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
                     + f"; feed points VDD {record['sources']['VDD']}, VSS {record['sources']['VSS']}")
        for net in ("VDD", "VSS"):
            report = level["drop"]["reports"][net]
            lines.append(f"  {net}: worst drop {report['worst_drop_v'] * 1e3:.2f} mV "
                         f"({level['percent'][net]:.3f}%), average {report['average_drop_v'] * 1e3:.3f} mV")
        for warning in level["annotation"]["warnings"] + level["power"]["warnings"] + level["drop"]["warnings"]:
            lines.append(f"  {warning}")
    if seconds:
        lines.append("")
        lines.append("run time: " + ", ".join(f"{name} {value} s" for name, value in seconds.items()))
    lines.append("")
    if faults:
        lines += [f"miss: {fault}" for fault in faults]
        lines.append(f"POWER STAND-IN FAIL grade {arguments.grade}: {faults[0]}")
    else:
        lines.append(f"POWER STAND-IN PASS grade {arguments.grade}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.text:
        Path(arguments.text).write_text(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
