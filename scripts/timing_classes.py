#!/usr/bin/env python3
# =============================================================================
# timing_classes.py  Failing setup ends of a level by class
# =============================================================================
"""Group the listed setup ends of flow/common/timing_classes.tcl by class.

A class is named by where its paths start and end. Each end falls in the
first class whose start and end patterns match, and an end that no class
takes stops the script. The worst path of each class is described by its
cells, threshold flavours and routed wire.
"""

import argparse
import json
import re
import sys
from collections import Counter

# Class, startpoint pattern, endpoint pattern
CLASSES = {
    "lookup_bank": [
        ("register bus read", r"^u_register_bus\.", r"^u_register_bus\.bus_rdata"),
        ("root stage", r"^u_input_queue\.", r"^u_root_stage\."),
        ("second-level stage", r"^u_root_stage\.", r"^u_level2_stage\."),
        ("level-2 pointer read", r"^u_level2_stage\.", r"^u_node_stage\."),
        ("node SRAM into third-level compare", r"^u_sram_ports\.u_node_sram\.", r"^u_level3_stage\."),
        ("list reader", r"^u_list_reader\.", r"."),
        ("hit FIFO write", r"^u_hit_fifo\.", r"^u_hit_fifo\."),
        ("ports", r"^[^./]+$", r"."),
        ("ports", r".", r"^[^./]+$"),
    ],
    "range_indexer": [
        ("core reset", r"^(core_rst_n|u_core_reset\.)", r"."),
        ("lookup credit into west band", r"^bank\[\d\]\.u_bank/lookup_credit", r"^u_event_input\."),
        ("event send to banks", r"^u_event_input\.", r"^bank\[\d\]\.u_bank/"),
        ("register bus at banks", r"^u_reg_core\.", r"^bank\[\d\]\.u_bank/"),
        ("register bus at banks", r"^bank\[\d\]\.u_bank/bus_", r"^u_reg_core\."),
        ("register reads", r".", r"^u_reg_core\."),
        ("bank entries into merge", r"^bank\[\d\]\.u_bank/entry_", r"^merge\["),
        ("hit credit into merge", r"^u_hit_output\.", r"^(merge\[|u_select\.)"),
        ("tag credit and FIFO", r"^u_select\.beat_last", r"^(u_event_input\.tag|u_tag_fifo\.)"),
        ("merge into hit output", r"^u_lanes\.", r"^u_hit_output\."),
        ("merge select and lanes", r"^(merge\[|u_select\.|u_lanes\.|u_tag_fifo\.)", r"^(merge\[|u_select\.|u_lanes\.)"),
        ("hit link", r"^(hit_credit|u_hit_output\.)", r"^(hit_|u_hit_output\.)"),
        ("event link", r"^ev_", r"."),
        ("ports", r"^[^./]+$", r"."),
        ("ports", r".", r"^[^./]+$"),
    ],
}

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def describe(check, wires):
    points = check["source_path"]
    cells = []
    for point in points[1:-1]:
        if point["instance"] and point["instance"] not in [name for name, _ in cells]:
            cells.append((point["instance"], point["cell"]))
    start = points[0]["instance"]
    end = points[-1]["instance"]
    cells = [(name, cell) for name, cell in cells if name not in (start, end)]
    flavours = Counter()
    for _, cell in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavours[FLAVOURS[match.group(1)] if match else "other"] += 1
    nets = []
    for point in points[1:]:
        net = point.get("net")
        if net and net not in nets:
            nets.append(net)
    missing = [net for net in nets if net.replace("\\", "") not in wires]
    routed = sum(wires.get(net.replace("\\", ""), 0.0) for net in nets)
    # Driver pin to the path's next pin, net by net
    path = 0.0
    for driver, load in zip(points[1:-1], points[2:]):
        if load.get("net") and driver["pin"].rsplit("/", 1)[0] != load["pin"].rsplit("/", 1)[0]:
            path += abs(load["x"] - driver["x"]) + abs(load["y"] - driver["y"])
    span = (abs(points[-1]["x"] - points[0]["x"]) + abs(points[-1]["y"] - points[0]["y"])) * 1e6
    sram = any(point["cell"].startswith("fakeram") for point in points)
    return {
        "depth": len(cells),
        "flavours": ", ".join(f"{flavours[name]} {name}" for name in ("RVT", "LVT", "SLVT", "other") if flavours[name]),
        "nets": len(nets),
        "missing": len(missing),
        "routed_um": routed,
        "path_um": path * 1e6,
        "span_um": span,
        "sram": sram,
        "start_cell": points[0]["cell"],
        "end_cell": points[-1]["cell"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="report folder of one level and period")
    parser.add_argument("--json", help="write the classes here as well")
    arguments = parser.parse_args()

    figures = {}
    with open(f"{arguments.reports}/figures.txt") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            figures.setdefault(fields[0], []).append(fields[1:])
    level = figures["level"][0][0]
    wires = {}
    with open(f"{arguments.reports}/wires.txt") as handle:
        for line in handle:
            name, length = line.rstrip("\n").split("\t")
            wires[name.replace("\\", "")] = float(length)
    with open(f"{arguments.reports}/setup.json") as handle:
        checks = json.load(handle)["checks"]

    # One path per listed end, its worst over the groups
    ends = {}
    for check in checks:
        pin = check["endpoint"]
        if pin not in ends or check["slack"] < ends[pin]["slack"]:
            ends[pin] = check
    if len(ends) != int(figures["listed_ends"][0][0]):
        sys.exit(f"timing_classes: {len(ends)} ends in setup.json, the timer lists {figures['listed_ends'][0][0]}")

    classes = {}
    unclassed = []
    for pin, check in ends.items():
        for name, start, end in CLASSES[level]:
            if re.search(start, check["startpoint"]) and re.search(end, pin):
                classes.setdefault(name, []).append(check)
                break
        else:
            unclassed.append(f"{check['startpoint']} -> {pin}")
    if unclassed:
        sys.exit("timing_classes: no class for\n  " + "\n  ".join(sorted(unclassed)))

    period = float(figures["period"][0][0])
    limit = float(figures["listed_limit"][0][0])
    print(f"{level} at {period:.0f} ps, ends below {limit:.0f} ps listed")
    for check, rows in (("setup", figures.get("setup_group", [])), ("hold", figures.get("hold_group", []))):
        for group, worst, total, count in rows:
            print(f"  {check:5} group {group:13} WNS {float(worst):8.1f}  TNS {float(total):9.1f}  failing {count}")
    print(f"  setup all ends  WNS {float(figures['setup_wns'][0][0]):8.1f}  TNS {float(figures['setup_tns'][0][0]):9.1f}"
          f"  failing {figures['setup_violators'][0][0]}")

    result = []
    for name, members in sorted(classes.items(), key=lambda item: min(c["slack"] for c in item[1])):
        worst = min(members, key=lambda c: c["slack"])
        entry = {
            "class": name,
            "ends": len(members),
            "wns_ps": worst["slack"] * 1e12,
            "tns_ps": sum(min(c["slack"], 0) for c in members) * 1e12,
            "listed_tns_ps": sum(c["slack"] - limit * 1e-12 for c in members) * 1e12,
            "startpoint": worst["startpoint"],
            "endpoint": worst["endpoint"],
            "group": worst["path_group"],
        }
        entry.update(describe(worst, wires))
        failing = sum(1 for c in members if c["slack"] < 0)
        entry["failing"] = failing
        result.append(entry)
        print(f"\n{name}: {entry['ends']} ends, {failing} failing, WNS {entry['wns_ps']:.1f} ps, TNS {entry['tns_ps']:.1f} ps")
        print(f"  worst  {entry['startpoint']} ({entry['start_cell']}) -> {entry['endpoint']} ({entry['end_cell']})")
        print(f"  depth {entry['depth']} cells ({entry['flavours']}), SRAM read {'yes' if entry['sram'] else 'no'}")
        print(f"  routed {entry['routed_um']:.1f} um on {entry['nets']} nets"
              f"{'' if not entry['missing'] else ', ' + str(entry['missing']) + ' without wires'},"
              f" pin to pin {entry['path_um']:.1f} um, start to end {entry['span_um']:.1f} um")
        if limit:
            print(f"  below the limit by {entry['listed_tns_ps']:.1f} ps in all")

    # Worst path through each port family, failing or not
    families = {}
    with open(f"{arguments.reports}/ports.txt") as handle:
        for line in handle:
            direction, port, slack, group, start, end = line.rstrip("\n").split("\t")
            family = (direction, re.sub(r"\[\d+\]$", "", port))
            if family not in families or float(slack) < families[family][0]:
                families[family] = (float(slack), start, end)
    print("\nports")
    for (direction, family), (slack, start, end) in sorted(families.items(), key=lambda item: item[1][0]):
        print(f"  {direction:3} {family:16} {slack:8.1f}  {start} -> {end}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"level": level, "period_ps": period, "classes": result,
                       "ports": {f"{d} {f}": v[0] for (d, f), v in families.items()}}, handle, indent=1)


if __name__ == "__main__":
    main()
