#!/usr/bin/env python3
# =============================================================================
# check_handoff.py  Completeness of one level's hand-off views
# =============================================================================
"""Checks one level's hand-off folder against its design name and manifest."""

import argparse
import hashlib
import mmap
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD", "VSS"}


def expected_views(level, corners, modes):
    views = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    views += [f"{level}_{corner}.lib" for corner in corners]
    views += [f"{level}_{mode}.sdc" for mode in modes]
    return views


def read_text(path):
    return path.read_text(encoding="utf-8", errors="replace")


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
def check_gds(path, design):
    # A structure's name is a STRNAME record (type 0x06, data 0x06), padded
    # with one zero byte to an even length.
    name = design.encode()
    padded = name + (b"\x00" if len(name) % 2 else b"")
    record = (len(padded) + 4).to_bytes(2, "big") + b"\x06\x06" + padded
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            return ["does not start with a GDS header record"]
        if data.find(record) < 0:
            return [f"has no structure {design}"]
    return []


def check_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        return [f"has no macro {design}"]
    if not re.search(r"^\s*PIN\s+\S+", macro.group(1), re.M):
        return [f"macro {design} has no pins"]
    return []


def check_liberty(path, design):
    text = read_text(path)
    if not re.search(r"^\s*library\s*\(", text, re.M):
        return ["has no library group"]
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text, re.M):
        return [f"has no cell {design}"]
    return []


def check_netlist(path, design):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(design)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not module:
        return [f"has no module {design}"]
    ports = {name.strip() for name in module.group(1).split(",")}
    supplies = sorted(ports & SUPPLIES)
    if supplies:
        return [f"module {design} has supply ports {' '.join(supplies)}"]
    return []


def check_spef(path, design):
    with open(path, encoding="utf-8", errors="replace") as handle:
        head = handle.read(4096)
    head = re.sub(r"\A(\s*//[^\n]*\n)*", "", head)
    if not head.startswith("*SPEF"):
        return ["does not start with *SPEF"]
    if not re.search(rf'^\*DESIGN\s+"?{re.escape(design)}"?\s*$', head, re.M):
        return [f"names no design {design}"]
    return []


def check_sdc(path, design):
    if not re.search(r"^\s*create_clock\b", read_text(path), re.M):
        return ["creates no clock"]
    return []


CHECKS = {".gds": check_gds, ".lef": check_lef, ".lib": check_liberty, ".v": check_netlist,
          ".spef": check_spef, ".sdc": check_sdc}


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, views):
    path = folder / "MANIFEST.txt"
    if not path.is_file() or path.stat().st_size == 0:
        return ["MANIFEST.txt: missing or empty"]
    faults = []
    listed = {}
    commit = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"#\s*commit\s+([0-9a-f]{40}(-dirty)?)", line.strip())
        if match:
            commit = match.group(1)
            continue
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
        if not match:
            faults.append(f"MANIFEST.txt: line {number} is neither a comment nor a hash and a file")
            continue
        listed[match.group(2)] = match.group(1)
    if commit is None:
        faults.append("MANIFEST.txt: no commit line")
    for view in views:
        if view not in listed:
            faults.append(f"MANIFEST.txt: does not list {view}")
    for name, digest in sorted(listed.items()):
        file = folder / name
        if not file.is_file():
            faults.append(f"MANIFEST.txt: lists {name}, which is missing")
        elif sha256(file) != digest:
            faults.append(f"MANIFEST.txt: hash of {name} does not match")
    return faults


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True, help="level name, the prefix of every file")
    parser.add_argument("--design", help="module, macro and cell name (default: the level)")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    design = args.design or args.level

    views = expected_views(args.level, args.corners, args.modes)
    faults = []
    for view in views:
        path = args.folder / view
        if not path.is_file():
            faults.append(f"{view}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{view}: empty")
            continue
        try:
            found = CHECKS[path.suffix](path, design)
        except (OSError, ValueError) as error:
            found = [f"cannot be read ({error})"]
        faults += [f"{view}: {fault}" for fault in found]
    faults += check_manifest(args.folder, views)

    for fault in faults:
        print(f"FAIL  {args.level}  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"HANDOFF {verdict} {args.level}: {len(views)} views in {args.folder}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
