#!/usr/bin/env python3
# =============================================================================
# power_groups.py  Power by group of one sign-off run
# =============================================================================
"""Power of a sign-off run by group, checked against the run's total.
Exit 1 when the groups cannot be trusted, 2 when an input is missing or
cannot be read."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")
GROUPS = ("clock", "registers", "combinational", "macros", "physical")


class InputError(Exception):
    pass


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Run folder
# -----------------------------------------------------------------------------
def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line.strip()!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: not a number: {line.strip()!r}") from None
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} given twice")
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_clocks(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    groups = {}
    clocks = []
    messages = 0
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        if finished:
            raise InputError(f"{path}:{number}: text after SCRIPT FINISHED: {line!r}")
        if fields[0] == "GROUP" and len(fields) == 3:
            groups.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            try:
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed clock line: {line!r}") from None
        elif line.startswith(("[WARNING ", "[INFO ")):
            messages += 1
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")

    if not finished:
        raise InputError(f"{path}: no SCRIPT FINISHED line, so the log is incomplete")
    for section in ("clock", "sequential"):
        if section not in groups:
            raise InputError(f"{path}: no GROUP {section} lines")
    if not clocks:
        raise InputError(f"{path}: no CLOCK lines")
    return groups, clocks, messages


def read_report(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no power check") from None
    return report, check


def report_total(report, check):
    """Total in mW and its tolerance from the rounding of the figure."""
    figure = check.get("figures", {}).get("power_mw")
    if figure is not None:
        return figure["value"], 0.0, "figure power_mw"
    for item in check.get("items", []):
        if item.get("name") == "total":
            found = re.match(r"^(\d+(?:\.(\d+))?) mW\b", item.get("text", ""))
            if found:
                places = len(found.group(2) or "")
                return float(found.group(1)), 0.5 * 10 ** -places, f"item total ({check.get('status')} check)"
    raise InputError(f"{report['name']}: the power check has neither a power_mw figure nor a total item")


# -----------------------------------------------------------------------------
# Configuration and hardened blocks
# -----------------------------------------------------------------------------
def read_configuration(path, root, seen=None):
    seen = set() if seen is None else seen
    if not path.is_file():
        raise InputError(f"{path}: configuration missing (give --config)")
    if path.resolve() in seen:
        return [], {}
    seen.add(path.resolve())
    try:
        table = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    macros = list(table.get("macro", []))
    macro_mw = dict(table.get("power", {}).get("macro_mw", {}))
    includes = table.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        more_macros, more_mw = read_configuration(root / name, root, seen)
        macros += more_macros
        macro_mw.update(more_mw)
    return macros, macro_mw


def gds_inputs(report):
    return {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}


def find_block_run(cell, top_report, candidates):
    """The block's own run: its top is the cell, and its GDS is the one the top read."""
    top_gds = gds_inputs(top_report)
    matches = []
    for folder in candidates:
        path = folder / "report.json"
        if not path.is_file():
            continue
        try:
            report = json.loads(path.read_text())
        except ValueError:
            continue
        own_gds = gds_inputs(report)
        if report.get("top") != cell or not own_gds or "power" not in report.get("checks", {}):
            continue
        if all(top_gds.get(name) == digest for name, digest in own_gds.items()):
            matches.append((folder.resolve(), report))
    unique = {folder: report for folder, report in matches}
    if len(unique) != 1:
        found = ", ".join(str(folder) for folder in unique) or "none"
        raise InputError(f"{cell}: {len(unique)} own runs match the top's GDS ({found}); give --block {cell}=RUN")
    return next(iter(unique.items()))


def block_power(cell, folder, report):
    check = report["checks"]["power"]
    figure = check.get("figures", {}).get("power_mw")
    if figure is None:
        return None, f"{cell}: its own run {folder} records no power_mw figure (power check {check.get('status')})"
    return figure["value"], f"{cell}: {figure['value']:.3f} mW per instance from its own run {folder}"


# -----------------------------------------------------------------------------
# Grouping
# -----------------------------------------------------------------------------
def classify(instances, groups, macro_cells):
    clock = groups["clock"]
    sequential = groups["sequential"]
    for name in clock | sequential:
        if name not in instances:
            raise InputError(f"clocks.log names {name}, which instances.tsv does not have")

    # Macros go first, so that the SRAMs and banks listed as sequential count
    # as macros. Clock gates stand in the clock group, and a gate listed only
    # as sequential would count as a register.
    membership = {}
    for name, (cell, _) in instances.items():
        if cell in macro_cells:
            membership[name] = "macros"
        elif not STANDARD_CELL.search(cell):
            raise CheckError(f"instance {name} ({cell}) is in no group: neither a standard cell nor a macro of the configuration")
        elif name in clock:
            membership[name] = "clock"
        elif name in sequential:
            membership[name] = "registers"
        elif REGISTER_CELL.match(cell):
            raise CheckError(f"instance {name} ({cell}) is in no group: a sequential cell in neither the clock nor the sequential group")
        elif PHYSICAL_CELL.match(cell):
            membership[name] = "physical"
        else:
            membership[name] = "combinational"
    return membership


def main():
    parser = argparse.ArgumentParser(description="Power by group of one sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--config", type=Path, help="sign-off configuration (default: signoff/NAME.toml under --root)")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root for the configuration's paths")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="own run folder of a hardened block (default: the sibling run whose GDS the top read)")
    parser.add_argument("--tolerance-pct", type=float, default=0.001, help="allowed difference from the run's total")
    options = parser.parse_args()

    try:
        report, check = read_report(options.run / "report.json")
        instances = read_instances(options.run / "power" / "instances.tsv")
        groups, clocks, messages = read_clocks(options.run / "power" / "clocks.log")
        config = options.config or options.root / "signoff" / f"{report['name']}.toml"
        macros, macro_mw = read_configuration(config, options.root)
        total_mw, rounding, total_source = report_total(report, check)

        # Macro additions
        macro_cells = {macro["name"]: macro for macro in macros}
        given = {}
        for entry in options.block:
            cell, found, folder = entry.partition("=")
            if not found:
                raise InputError(f"--block {entry}: not CELL=RUN")
            given[cell] = folder
        notes = []
        incomplete = []
        adders = {}
        for cell, macro in macro_cells.items():
            if cell in macro_mw:
                adders[cell] = float(macro_mw[cell])
                notes.append(f"{cell}: {adders[cell]:.3f} mW per instance added from power.macro_mw")
            elif "gds" in macro and "netlist" not in macro:
                if cell in given:
                    candidates = [Path(given[cell])]
                else:
                    candidates = [folder for folder in options.run.resolve().parent.iterdir() if folder.is_dir()]
                    if "report" in macro:
                        candidates.append((options.root / macro["report"]).parent)
                folder, block_report = find_block_run(cell, report, candidates)
                adders[cell], note = block_power(cell, folder, block_report)
                notes.append(note)
                if adders[cell] is None:
                    adders[cell] = 0.0
                    incomplete.append(cell)
        membership = classify(instances, groups, set(macro_cells))
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2
    except CheckError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    # Sums in mW
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, (cell, watts) in instances.items():
        row = sums[membership[name]]
        row[0] += 1
        for index in range(4):
            row[1 + index] += watts[index] * 1e3
        row[5] += adders.get(cell, 0.0)
    grand = sum(row[4] + row[5] for row in sums.values())

    # Energy per cycle goes by the period that the workload ran the clock at,
    # which can differ from the mode's while the power check is open.
    core = max(clocks, key=lambda clock: clock[2])
    period_ns = core[1] * 1e9
    period_source = "the mode's period"
    for item in check.get("items", []):
        if item.get("name") == f"period/{core[0]}":
            found = re.search(r"runs \S+ at ([0-9.]+) ns", item.get("text", ""))
            if found:
                period_ns = float(found.group(1))
                period_source = f"the workload's period, the mode's being {core[1] * 1e9:.3g} ns"

    # Table
    print(f"run        {options.run}")
    print(f"design     {report['name']} ({report.get('verdict')}), configuration {config}")
    print(f"clock      {core[0]} at {period_ns:g} ns ({period_source}), energy per cycle in pJ")
    for note in notes:
        print(f"macros     {note}")
    if messages:
        print(f"clocks.log {messages} tool messages")
    print()
    print(f"{'Group':<14} {'Instances':>9} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
          f"{'Added':>9} {'Total mW':>9} {'Share':>7} {'pJ/cycle':>9}")
    for group in GROUPS:
        count, internal, switching, leakage, listed, added = sums[group]
        power = listed + added
        share = 100.0 * power / grand if grand else 0.0
        print(f"{group:<14} {count:>9} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} "
              f"{added:>9.3f} {power:>9.4f} {share:>6.2f}% {power * period_ns:>9.4f}")
    print(f"{'sum':<14} {len(instances):>9} {'':>9} {'':>9} {'':>9} {'':>9} {grand:>9.4f} {'':>7} {grand * period_ns:>9.4f}")

    # Total against the run
    allowed = max(total_mw * options.tolerance_pct / 100.0, rounding)
    difference = grand - total_mw
    print(f"\nreport     {total_mw:.4f} mW ({total_source}), difference {difference:+.4f} mW, allowed {allowed:.4f}")
    if abs(difference) > allowed:
        print(f"power_groups: the groups sum to {grand:.4f} mW against {total_mw:.4f} mW in report.json", file=sys.stderr)
        return 1
    if incomplete:
        print(f"power_groups: {', '.join(incomplete)} counts 0 mW here, as in the run's total, because its own run "
              "records no power figure", file=sys.stderr)
        return 1
    print("POWER GROUPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
