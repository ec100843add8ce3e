#!/usr/bin/env python3
# =============================================================================
# drop_ports.py  Netlist copy without some top ports or physical cells
# =============================================================================
"""Copies a structural netlist with the named ports of the top module turned
into plain wires, and without instances that connect nothing (taps, fill)."""

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        sys.exit(f"drop_ports.py: no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    text = text[:module.start()] + header + text[module.end():]

    # The port's nets stay, so whatever drove it still drives a wire.
    for port in ports:
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\3{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: no declaration of {port}")
    return text


def drop_pinless(text):
    return re.sub(r"^\s*(?!module\b)[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="*", default=[])
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    text = drop_pinless(drop_ports(text, args.top, args.ports))
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
