#!/usr/bin/env python3
# =============================================================================
# flat_timing.py  Constraint lists and summary of flat timing
# =============================================================================
"""Constraint lists of a sign-off mode, and the summary of the flat timing sessions."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Checks, and the path sets of each: all paths, and those without a top port
CHECKS = ("setup", "hold")
PARTS = ("", "_internal")

# Keys of a session's figures file with a single value
SETTINGS = ("mode", "corner", "top_netlist", "top_spef", "top_parasitics",
            "block_netlist", "block_spef", "top_sdc", "block_sdc")
FIGURES = ("banks", "runtime_s") + tuple(
    f"{check}{part}_{figure}" for check in CHECKS for part in PARTS for figure in ("wns", "tns", "violators"))

VIOLATOR = re.compile(r"^(\S+)\s.*\s(-?\d+\.\d+) \(VIOLATED\)$")


class SessionError(Exception):
    pass


# -----------------------------------------------------------------------------
# Constraint lists
# -----------------------------------------------------------------------------
def mode_sdc(config, mode):
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    for entry in modes:
        if entry.get("name") == mode:
            files = entry.get("sdc", [])
            if not files:
                sys.exit(f"{config}: mode {mode} lists no SDC")
            for file in files:
                if not Path(file).is_file():
                    sys.exit(f"{config}: mode {mode} lists {file}, which is missing")
            return files
    sys.exit(f"{config}: no mode named {mode}")


# -----------------------------------------------------------------------------
# Session reports
# -----------------------------------------------------------------------------
def read_figures(path):
    if not path.is_file():
        raise SessionError(f"{path} is missing")
    session = {"annotated": [], "clock_arrival": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        if key == "annotated" and len(fields) == 5:
            session["annotated"].append({
                "level": fields[1], "drivers": int(fields[2]),
                "unannotated": int(fields[3]), "share": float(fields[4])})
        elif key == "clock_arrival" and len(fields) == 7:
            session["clock_arrival"].append({
                "clock": fields[1], "level": fields[2], "registers": int(fields[3]),
                "min_ps": float(fields[4]), "mean_ps": float(fields[5]), "max_ps": float(fields[6])})
        elif key in SETTINGS and len(fields) == 2:
            session[key] = fields[1]
        elif key in FIGURES and len(fields) == 2:
            session[key] = float(fields[1])
        else:
            raise SessionError(f"{path}:{number}: cannot read '{line}'")
    missing = [key for key in SETTINGS + FIGURES if key not in session]
    missing += [key for key in ("annotated", "clock_arrival") if not session[key]]
    if missing:
        raise SessionError(f"{path} lacks {', '.join(missing)}")
    return session


def level_of(pin, banks):
    name = pin.replace("\\", "")
    for bank in banks:
        if name.startswith(bank + "/"):
            return bank
    return "top"


def where(levels, pins):
    if len(set(levels)) == 1:
        if levels[0] != "top":
            return f"inside {levels[0]}"
        ports = [side for side, pin in (("from", pins[0]), ("to", pins[-1])) if "/" not in pin]
        return f"top, {' and '.join(ports)} a port" if ports else "top"
    crossed = [levels[0]]
    for level in levels[1:]:
        if level != crossed[-1]:
            crossed.append(level)
    return "crosses " + " > ".join(crossed)


def read_paths(path, banks, count):
    if not path.is_file():
        raise SessionError(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise SessionError(f"{path} is no path report: {error}")
    paths = []
    for check in checks:
        try:
            pins = [step["pin"] for step in check["source_path"]]
            levels = [level_of(pin, banks) for pin in pins]
            paths.append({
                "slack_ps": round(check["slack"] * 1e12, 1),
                "group": check["path_group"],
                "startpoint": check["startpoint"].replace("\\", ""),
                "endpoint": check["endpoint"].replace("\\", ""),
                "where": where(levels, pins)})
        except (KeyError, TypeError, IndexError) as error:
            raise SessionError(f"{path}: a path lacks {error}")
    if not paths:
        raise SessionError(f"{path} holds no path")
    paths.sort(key=lambda entry: entry["slack_ps"])
    return paths[:count]


def read_violators(path, banks, count):
    if not path.is_file():
        raise SessionError(f"{path} is missing")
    endpoints = {}
    for line in path.read_text().splitlines():
        match = VIOLATOR.match(line.strip())
        if match:
            endpoints[match.group(1)] = level_of(match.group(1), banks)
        elif "VIOLATED" in line:
            raise SessionError(f"{path}: cannot read '{line}'")
    if len(endpoints) != count:
        raise SessionError(f"{path} lists {len(endpoints)} violating endpoints, the session counted {count}")
    levels = {}
    for level in endpoints.values():
        levels[level] = levels.get(level, 0) + 1
    return levels


def read_session(folder, count):
    session = read_figures(folder / "figures.txt")
    banks = [entry["level"] for entry in session["annotated"] if entry["level"] != "top"]
    if len(banks) != int(session["banks"]):
        raise SessionError(f"{folder}: {int(session['banks'])} banks, {len(banks)} annotated")
    for check in CHECKS:
        for part in PARTS:
            name = f"{check}{part}"
            session[f"{name}_paths"] = read_paths(folder / f"{name}.json", banks, count)
            session[f"{name}_violators_by_level"] = read_violators(
                folder / f"{name}_violators.txt", banks, int(session[f"{name}_violators"]))
    return session


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, (int, float)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def summary_text(sessions):
    first = sessions[0]
    lines = ["Flat timing of the top with every bank linked in", ""]
    lines.append(f"Top netlist      {first['top_netlist']}")
    lines.append(f"Top parasitics   {first['top_spef']} ({first['top_parasitics']})")
    lines.append(f"Bank netlist     {first['block_netlist']}")
    lines.append(f"Bank parasitics  {first['block_spef']}, read into each of {int(first['banks'])} instances")
    lines.append("")

    for part, title in (("", "All paths"), ("_internal", "Paths that touch no top port (judged)")):
        lines += [title, ""]
        rows = []
        for session in sessions:
            row = [session["mode"], session["corner"]]
            for check in CHECKS:
                row += [session[f"{check}{part}_wns"], session[f"{check}{part}_tns"],
                        int(session[f"{check}{part}_violators"])]
            row += [round(min(entry["share"] for entry in session["annotated"]) * 100, 2),
                    session["runtime_s"]]
            rows.append(row)
        lines += table(rows, ["mode", "corner", "setup WNS ps", "TNS ps", "violators",
                              "hold WNS ps", "TNS ps", "violators", "least annotated %", "run s"])
        lines.append("")

    lines += ["Port budgets count from the register nearest the mean clock arrival of all",
              "registers, the banks' included. The top's own sign-off counts from its own",
              "registers, so paths from or to a top port are shifted by the difference.", ""]
    rows = []
    for session in sessions:
        for clock in sorted({entry["clock"] for entry in session["clock_arrival"]}):
            entries = [entry for entry in session["clock_arrival"] if entry["clock"] == clock]
            registers = sum(entry["registers"] for entry in entries)
            overall = sum(entry["registers"] * entry["mean_ps"] for entry in entries) / registers
            top = [entry["mean_ps"] for entry in entries if entry["level"] == "top"]
            if not top:
                continue
            rows.append([session["mode"], session["corner"], clock, round(overall, 1), top[0],
                         round(top[0] - overall, 1)])
    lines += table(rows, ["mode", "corner", "clock", "all registers ps", "top registers ps", "difference ps"])

    lines += ["", "Violating endpoints by level", ""]
    rows = []
    for session in sessions:
        for check in CHECKS:
            row = [session["mode"], session["corner"], check]
            for part in PARTS:
                counts = session[f"{check}{part}_violators_by_level"]
                row.append(", ".join(f"{level} {count}" for level, count in sorted(counts.items())) or "none")
            rows.append(row)
    lines += table(rows, ["mode", "corner", "check", "all paths", "paths without a top port"])

    for session in sessions:
        lines += ["", f"Clock arrival at registers, {session['mode']} mode at {session['corner'].upper()}", ""]
        rows = [[entry["clock"], entry["level"], entry["registers"],
                 entry["min_ps"], entry["mean_ps"], entry["max_ps"]] for entry in session["clock_arrival"]]
        lines += table(rows, ["clock", "level", "registers", "min ps", "mean ps", "max ps"])

    for part, kind in (("", "paths"), ("_internal", "paths without a top port")):
        for session in sessions:
            for check in CHECKS:
                lines += ["", f"Worst {check} {kind}, {session['mode']} mode at {session['corner'].upper()}", ""]
                rows = [[path["slack_ps"], path["startpoint"], path["endpoint"], path["where"]]
                        for path in session[f"{check}{part}_paths"]]
                lines += table(rows, ["slack ps", "startpoint", "endpoint", "path"])
    return "\n".join(lines) + "\n"


def verdict(sessions):
    misses = []
    for session in sessions:
        for check in CHECKS:
            if session[f"{check}_internal_wns"] < 0:
                misses.append(f"{session['mode']} {session['corner']} {check} "
                              f"{session[f'{check}_internal_wns']} ps")
    estimated = sorted({session["top_parasitics"] for session in sessions} - {"extracted"})
    return misses, estimated


def summarize(arguments):
    sessions = []
    errors = []
    for folder in arguments.sessions:
        try:
            sessions.append(read_session(Path(folder), arguments.paths))
        except SessionError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"flat timing: {error}", file=sys.stderr)
        return 1

    text = summary_text(sessions)
    misses, estimated = verdict(sessions)
    Path(arguments.text).write_text(text)
    record = {"sessions": sessions, "misses": misses, "estimated": estimated,
              "pass": not misses and not estimated}
    Path(arguments.json).write_text(json.dumps(record, indent=2) + "\n")
    print(text, end="")

    if estimated:
        print(f"FLAT TIMING FAIL: top parasitics are {', '.join(estimated)}, so no verdict is given")
        return 1
    if misses:
        print(f"FLAT TIMING FAIL: {'; '.join(misses)}")
        return 1
    print("FLAT TIMING PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="print the SDC files of a mode of a sign-off configuration")
    sdc.add_argument("config")
    sdc.add_argument("mode")
    summary = commands.add_parser("summary", help="tabulate the sessions and judge them")
    summary.add_argument("--paths", type=int, required=True, help="worst paths listed per check")
    summary.add_argument("--text", required=True)
    summary.add_argument("--json", required=True)
    summary.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "sdc":
        print(" ".join(mode_sdc(arguments.config, arguments.mode)))
        return 0
    return summarize(arguments)


if __name__ == "__main__":
    sys.exit(main())
