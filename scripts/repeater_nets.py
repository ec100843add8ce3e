#!/usr/bin/env python3
# =============================================================================
# repeater_nets.py  Nets that repair split with repeaters
# =============================================================================
"""Group a routed DEF's repeater trees by the nets that they carry.

A tree starts at a driver that is no repeater and ends at the first pins
that are not repeater inputs. Each tree is reported with its driver, its
repeater count, its fanout, its span (half perimeter of driver and loads)
and its routed length by layer.
"""

import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|buffer)\d")


def read_def(path):
    units = 1000
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("PINS"):
                section = "pins"
            elif stripped.startswith("NETS") or stripped.startswith("SPECIALNETS"):
                section = "nets" if stripped.startswith("NETS") else "special"
            elif stripped.startswith("END "):
                section = None
            elif section == "components" and stripped.startswith("- "):
                words = stripped.split()
                match = re.search(r"\( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    places[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units, words[2])
            elif section == "pins" and stripped.startswith("- "):
                current = ("PIN", stripped.split()[1])
            elif section == "pins" and current and "PLACED" in stripped or section == "pins" and current and "FIXED" in stripped:
                match = re.search(r"\( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    places[current[1]] = (int(match.group(1)) / units, int(match.group(2)) / units, "PIN")
            elif section == "nets":
                if stripped.startswith("- "):
                    current = {"pins": [], "layers": defaultdict(float)}
                    nets[stripped.split()[1]] = current
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    if not inst.lstrip("-").isdigit():
                        current["pins"].append((inst, pin))
                for layer, coords in re.findall(r"(?:ROUTED|NEW) (M\d+)(?: TAPERRULE \S+| STYLE \d+)? ((?:\( [-\d* ]+ \) ?)+)", stripped):
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords)
                    previous = None
                    for x, y in points:
                        if previous is None:
                            previous = (int(x), int(y))
                            continue
                        nx = previous[0] if x == "*" else int(x)
                        ny = previous[1] if y == "*" else int(y)
                        current["layers"][layer] += (abs(nx - previous[0]) + abs(ny - previous[1])) / units
                        previous = (nx, ny)
    return places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    places, nets = read_def(args.def_file)

    # Driver and loads of each net, outputs by pin name
    outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
    driven = {}
    for name, net in nets.items():
        driver = None
        loads = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if pin in outputs or places.get(inst, (0, 0, ""))[2].startswith("lookup_bank") and pin.startswith(("entry_", "lookup_credit", "bus_ack", "bus_rdata", "bus_pending", "bus_init", "scan_out")):
                driver = (inst, pin)
            else:
                loads.append((inst, pin))
        driven[name] = (driver, loads)
    net_of_output = {}
    for name, (driver, loads) in driven.items():
        if driver:
            net_of_output[driver[0]] = name

    trees = []
    for name, (driver, loads) in driven.items():
        if driver is None or REPEATER.match(driver[0]):
            continue
        if not any(REPEATER.match(inst) for inst, pin in loads):
            continue
        repeaters = 0
        ends = []
        layers = defaultdict(float)
        stack = [name]
        while stack:
            net_name = stack.pop()
            for layer, length in nets[net_name]["layers"].items():
                layers[layer] += length
            for inst, pin in driven[net_name][1]:
                if REPEATER.match(inst) and inst in net_of_output:
                    repeaters += 1
                    stack.append(net_of_output[inst])
                else:
                    ends.append(inst)
        points = [places[inst][:2] for inst in [driver[0]] + ends if inst in places]
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        trees.append((repeaters, name, driver, len(ends), span, dict(layers)))

    # Groups by the driver's unit and the first load's unit
    def unit(inst):
        return re.sub(r"\\?\[\d+\\?\]", "[]", re.split(r"\.(?=[^.]*$)", inst)[0]) if "." in inst else inst

    groups = defaultdict(lambda: [0, 0, 0.0, 0, defaultdict(float)])
    for repeaters, name, driver, fanout, span, layers in trees:
        key = unit(driver[0]) if not places.get(driver[0], (0, 0, ""))[2].startswith("lookup_bank") else "bank[] outputs"
        group = groups[key]
        group[0] += 1
        group[1] += repeaters
        group[2] += span
        group[3] += fanout
        for layer, length in layers.items():
            group[4][layer] += length

    total = sum(tree[0] for tree in trees)
    print(f"{len(trees)} nets carry {total} repeaters")
    print(f"  {'driver unit':<40}{'nets':>6}{'repeaters':>10}{'mean span um':>13}{'mean fanout':>12}  routed share by layer")
    for key, (count, repeaters, span, fanout, layers) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.top]:
        wire = sum(layers.values()) or 1.0
        shares = " ".join(f"{layer} {100 * length / wire:.0f}%" for layer, length in sorted(layers.items()) if length / wire >= 0.05)
        print(f"  {key:<40}{count:>6}{repeaters:>10}{span / count:>13.1f}{fanout / count:>12.1f}  {shares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
