#!/usr/bin/env python3
# =============================================================================
# layout_figures.py  Outline, utilization and channel figures of a layout
# =============================================================================
"""Figures of a final DEF that the sign-off command does not measure: the
outline and its aspect, the utilization of the core, and for a level with
hardened blocks the channels between them, each against its target."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL_ONLY, Design, Library, area  # noqa: E402

CHANNEL_LIMIT_UM = 10.0
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
BANK_UTILIZATION = 0.52


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kind", choices=["bank", "top"], required=True)
    parser.add_argument("--block", default="lookup_bank", help="master of the hardened blocks at the top")
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.lef:
        library.read(path)
    design = Design(arguments.def_file, library)
    if not design.rows or not design.components:
        sys.exit(f"layout_figures: {arguments.def_file} has no rows or no components")

    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    cells = taps = macros = 0.0
    blocks = []
    for instance, (master_name, location) in design.components.items():
        master = design.master(instance)
        if master is None:
            sys.exit(f"layout_figures: no LEF for {master_name}")
        if location is None:
            continue
        size = master.width * master.height
        if master.block:
            macros += size
            if master_name == arguments.block:
                blocks.append(design.box(instance))
        elif master_name.startswith("TAPCELL"):
            taps += size
        elif not PHYSICAL_ONLY.match(master_name):
            cells += size

    figures = {"die_width_um": round(width, 3), "die_height_um": round(height, 3),
               "cell_area_um2": round(cells, 1), "tap_area_um2": round(taps, 1),
               "macro_area_um2": round(macros, 1)}
    results = []

    def judge(name, good, text):
        results.append({"check": name, "pass": bool(good), "text": text})

    if arguments.kind == "bank":
        # Standard-cell area leaves out taps and fill, as the outline rule
        # B = sqrt((macro area + cell area) / 0.52) counts it.
        utilization = (cells + macros) / (width * height)
        side = math.sqrt((macros + cells) / BANK_UTILIZATION)
        figures.update(utilization_pct=round(100 * utilization, 2), side_at_target_um=round(side, 2))
        judge("outline", abs(width - height) < 0.01, f"die {width:.3f} x {height:.3f} um, square")
        judge("utilization", utilization <= BANK_UTILIZATION + 0.005,
              f"{100 * utilization:.1f}% of the die, the specification's {100 * BANK_UTILIZATION:.0f}% "
              f"comes at a side of {side:.2f} um")
    else:
        aspect = width / height
        figures["aspect"] = round(aspect, 4)
        judge("outline", abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE * TOP_ASPECT,
              f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
        if len(blocks) != 8:
            sys.exit(f"layout_figures: {len(blocks)} blocks of {arguments.block}, expected 8")
        rows = {}
        for box in blocks:
            rows.setdefault(round(box[1], 2), []).append(box)
        if len(rows) != 2:
            sys.exit(f"layout_figures: blocks stand in {len(rows)} rows, expected 2")
        channels = []
        for row in rows.values():
            row.sort()
            channels += [right[0] - left[2] for left, right in zip(row, row[1:])]
        south, north = (sorted(rows.values(), key=lambda r: r[0][1]))
        spine = north[0][1] - south[0][3]
        figures.update(channels_um=[round(c, 3) for c in channels], widest_channel_um=round(max(channels), 3),
                       spine_um=round(spine, 3))
        judge("channels", max(channels) <= CHANNEL_LIMIT_UM + 1e-6 and min(channels) > 0,
              f"{len(channels)} channels, {min(channels):.3f} to {max(channels):.3f} um, "
              f"the specification's limit {CHANNEL_LIMIT_UM:g} um")
        core_free = width * height - macros
        figures["utilization_outside_blocks_pct"] = round(100 * (cells + taps) / core_free, 2)

    for result in results:
        print(f"{'PASS' if result['pass'] else 'FAIL'}  {result['check']:<12} {result['text']}")
    with open(arguments.json, "w") as out:
        json.dump({"figures": figures, "checks": results}, out, indent=2)
    sys.exit(0 if all(result["pass"] for result in results) else 1)


if __name__ == "__main__":
    main()
