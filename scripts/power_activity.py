#!/usr/bin/env python3
# =============================================================================
# power_activity.py  Core clock of a VCD dump, and its time rescale
# =============================================================================
"""Measures the core clock of a VCD dump and, with --output, writes a copy
whose time axis is scaled so that the clock runs at --period-ps."""

import argparse
import sys
from collections import Counter

UNITS_FS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


class DumpError(Exception):
    pass


# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------
def read_header(handle, scope, clock):
    """Header lines, the time unit in fs and the clock's identifier code."""
    lines = []
    text = ""
    stack = []
    code = None
    unit_fs = None
    for line in handle:
        lines.append(line)
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and len(words) >= 6 and words[4] == clock and words[2] == "1":
            if ".".join(stack) == scope and code is None:
                code = words[3]
        elif words[0] == "$timescale":
            timescale = "".join(words[1:-1])
            number = timescale.rstrip("munpfs")
            unit = timescale[len(number):]
            if unit not in UNITS_FS or number not in ("1", "10", "100"):
                raise DumpError(f"timescale '{timescale}' is not read")
            unit_fs = int(number) * UNITS_FS[unit]
        elif words[0] == "$enddefinitions":
            break
    else:
        raise DumpError("no $enddefinitions")
    if unit_fs is None:
        raise DumpError("no $timescale")
    if code is None:
        raise DumpError(f"no one-bit {clock} in scope {scope}")
    return lines, unit_fs, code


# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
def measure(path, scope, clock):
    """Period in fs, rising edges and end time in fs of the clock."""
    with open(path) as handle:
        _, unit_fs, code = read_header(handle, scope, clock)
        time = 0
        rises = []
        value = "x"
        for line in handle:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in "01xXzZ" and line[1:].rstrip("\n") == code:
                if line[0] == "1" and value == "0":
                    rises.append(time)
                value = line[0]
    if len(rises) < 3:
        raise DumpError(f"{clock} has {len(rises)} rising edges")
    intervals = Counter(later - earlier for earlier, later in zip(rises, rises[1:]))
    period, count = intervals.most_common(1)[0]
    if count < 0.99 * (len(rises) - 1):
        raise DumpError(f"{clock} is not steady: {dict(intervals.most_common(4))} in dump units")
    return period * unit_fs, len(rises), time * unit_fs


# -----------------------------------------------------------------------------
# Rescale
# -----------------------------------------------------------------------------
# Times are written in fs, so that no two steps of the dump fall together.
def rescale(path, output, scope, clock, period_fs, target_fs):
    with open(path) as handle, open(output, "w") as out:
        lines, unit_fs, _ = read_header(handle, scope, clock)
        comment = (f"$comment time scaled by {target_fs // 1000}/{period_fs / 1000:g} "
                   f"to a {clock} period of {target_fs // 1000} ps $end\n")
        in_timescale = False
        for line in lines:
            if line.lstrip().startswith("$timescale"):
                in_timescale = "$end" not in line
                out.write("$timescale 1 fs $end\n")
                out.write(comment)
                continue
            if in_timescale:
                in_timescale = "$end" not in line
                continue
            out.write(line)
        for line in handle:
            if line.startswith("#"):
                ticks = int(line[1:]) * unit_fs * target_fs
                out.write(f"#{(2 * ticks + period_fs) // (2 * period_fs)}\n")
            else:
                out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD of the simulator")
    parser.add_argument("--scope", required=True, help="scope of the clock, dot-separated")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ps", type=int, help="clock period of the written copy")
    parser.add_argument("--output", help="rescaled copy")
    parser.add_argument("--record", required=True, help="clock figures, one per line")
    arguments = parser.parse_args()
    if bool(arguments.output) != bool(arguments.period_ps):
        parser.error("--output and --period-ps go together")

    try:
        period_fs, rises, end_fs = measure(arguments.dump, arguments.scope, arguments.clock)
        target_fs = (arguments.period_ps or 0) * 1000 or period_fs
        if arguments.output:
            rescale(arguments.dump, arguments.output, arguments.scope, arguments.clock, period_fs, target_fs)
    except (DumpError, OSError, ValueError) as error:
        print(f"power_activity.py: {arguments.dump}: {error}", file=sys.stderr)
        return 2

    with open(arguments.record, "w") as out:
        out.write(f"clock {arguments.clock}\n")
        out.write(f"dump_period_ps {period_fs / 1000:g}\n")
        out.write(f"period_ps {target_fs / 1000:g}\n")
        out.write(f"cycles {rises}\n")
        out.write(f"dump_end_ns {end_fs / 10**6:.3f}\n")
        out.write(f"scaled {'yes' if arguments.output else 'no'}\n")
    print(f"{arguments.clock}: {rises} cycles of {period_fs / 1000:g} ps in the dump"
          + (f", written at {target_fs / 1000:g} ps to {arguments.output}" if arguments.output else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
