#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  Scan chains of a layout netlist, traced by structure
# =============================================================================
"""Scan chains of a layout netlist, traced from scan_in to scan_out, and the
shift-mode harness of the flush testbench."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import load_cells, used_masters  # noqa: E402

# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|.", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(f"unknown constant {token}")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Reader:
    def __init__(self, text):
        self.items = list(tokenize(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bit nets of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                declared = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))


# -----------------------------------------------------------------------------
# Flat connectivity
# -----------------------------------------------------------------------------
class Nets:
    """Union of net names joined by ports and assignments."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


class Design:
    def __init__(self, modules, top, cells, black_boxes):
        self.modules = modules
        self.cells = cells
        self.black_boxes = set(black_boxes)
        self.top = modules[top]
        self.nets = Nets()
        self.leaves = []
        self.flatten(self.top, "")
        self.loads = defaultdict(list)
        self.pins = {}
        for index, (master, name, pins) in enumerate(self.leaves):
            resolved = {pin: self.nets.find(net) for pin, net in pins.items()}
            self.pins[index] = resolved
            for pin, net in resolved.items():
                if pin in cells[master].inputs:
                    self.loads[net].append((index, pin))
        self.constants = {}
        self.port_nets = defaultdict(list)
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_nets[self.nets.find(bit)].append(bit)

    def hold(self, held):
        """Marks the nets that the held ports set in shift, through repeaters."""
        self.constants = {}
        pending = []
        for port, value in held.items():
            if port not in self.top.ports:
                raise ValueError(f"{self.top.name} has no port {port}")
            for bit in self.top.bits(port):
                pending.append((self.nets.find(bit), int(value)))
        while pending:
            net, value = pending.pop()
            if net in self.constants:
                continue
            self.constants[net] = value
            for index, pin in self.loads.get(net, []):
                cell = self.cells[self.leaves[index][0]]
                stage = cell.single_stage()
                output = self.pins[index].get(cell.outputs[0]) if cell.outputs else None
                if stage and output:
                    pending.append((output, value if stage == "buffer" else 1 - value))

    def stage(self, index, pin):
        """How a cell passes a chain from pin to its output: a repeater, or a
        gate whose other inputs the held ports set."""
        cell = self.cells[self.leaves[index][0]]
        stage = cell.single_stage()
        if stage:
            return stage
        fixed = {name: self.constants[net] for name, net in self.pins[index].items()
                 if name != pin and net in self.constants}
        return cell.stage_through(pin, fixed)

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            self.nets.join(prefix + left, right if right.startswith("1'b") else prefix + right)
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    for outer, bit in zip(bits, child.bits(pin)):
                        self.nets.join(outer if outer.startswith("1'b") else prefix + outer, inner + bit)
                self.flatten(child, inner)
                continue
            # Macros are black boxes, which no chain passes through.
            if master not in self.cells:
                if master not in self.black_boxes:
                    raise ValueError(f"no model for {master} ({prefix}{name})")
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise ValueError(f"{prefix}{name}: bus on pin {pin} of {master}")
                if bits:
                    connections[pin] = bits[0] if bits[0].startswith("1'b") else prefix + bits[0]
            self.leaves.append((master, prefix + name, connections))


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inverters = 0
        self.inverts = False
        self.fault = None
        self.output = None


def successors(design, net, scan_out):
    """Scan inputs and scan outputs that a net reaches through repeaters."""
    found = []
    pending = [(net, False, 0)]
    seen = set()
    while pending:
        net, inverted, stages = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in design.port_nets.get(net, []):
            if re.fullmatch(rf"{scan_out}\[\d+\]", bit):
                found.append(("port", bit, inverted, stages))
        for index, pin in design.loads.get(net, []):
            cell = design.cells[design.leaves[index][0]]
            if cell.is_scan_flop and pin == "SI":
                found.append(("flop", index, inverted, stages))
                continue
            stage = design.stage(index, pin)
            if stage:
                output = design.pins[index].get(cell.outputs[0])
                if output:
                    pending.append((output, inverted ^ (stage == "inverter"), stages + (stage == "inverter")))
    return found


def trace(design, chain_count, scan_in, scan_out):
    chains = []
    owner = {}
    for number in range(chain_count):
        chain = Chain(number)
        chains.append(chain)
        port = f"{scan_in}[{number}]"
        net = design.nets.find(port)
        inverted = False
        while True:
            found = successors(design, net, scan_out)
            if not found:
                last = design.leaves[chain.flops[-1]][1] if chain.flops else port
                chain.fault = f"ends after {last}: its output reaches no scan input or scan_out"
                break
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else design.leaves[item[1]][1] for item in found]
                chain.fault = f"net {net} reaches {len(found)} scan inputs ({' '.join(map(str, names[:3]))})"
                break
            kind, target, stage_inverts, stages = found[0]
            inverted ^= stage_inverts
            chain.inverters += stages
            if kind == "port":
                chain.output = target
                expected = f"{scan_out}[{number}]"
                if target != expected:
                    chain.fault = f"ends on {target}, not {expected}"
                break
            if target in owner:
                chain.fault = f"reaches {design.leaves[target][1]} again, already on chain {owner[target]}"
                break
            owner[target] = number
            chain.flops.append(target)
            master, name, pins = design.leaves[target]
            cell = design.cells[master]
            scan_output = [pin for pin in cell.outputs if pin in design.pins[target]]
            if len(scan_output) != 1:
                chain.fault = f"{name} drives {len(scan_output)} outputs"
                break
            inverted ^= cell.scan_inverts(scan_output[0])
            net = design.pins[target][scan_output[0]]
        chain.inverts = inverted
    return chains, owner


# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------
def write_harness(path, module, chain_count, clocks, held, scan_in, scan_out):
    noise = []
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port in clocks:
            connections.append((port, "clk"))
        elif port in held:
            connections.append((port, f"{width}'d{held[port]}"))
        elif port == scan_in:
            connections.append((port, "scan_in"))
        elif port == scan_out:
            connections.append((port, "scan_out"))
        elif direction == "input":
            start = sum(item[1] for item in noise)
            noise.append((port, width))
            connections.append((port, f"noise[{start + width - 1}:{start}]"))
        else:
            connections.append((port, ""))
    missing = [port for port in list(clocks) + list(held) + [scan_in, scan_out] if port not in module.ports]
    if missing:
        raise ValueError(f"{module.name} has no port {' '.join(missing)}")
    noise_bits = max(1, sum(item[1] for item in noise))
    width = max(len(name) for name, _ in connections)
    lines = [
        "// Shift-mode harness, written by scan_chains.py",
        "package scan_harness_pkg;",
        f"  localparam int CHAINS     = {chain_count};",
        f"  localparam int NOISE_BITS = {noise_bits};",
        "endpackage",
        "",
        "module scan_harness",
        "  import scan_harness_pkg::*;",
        "(",
        "  input  logic                  clk,",
        "  input  logic [CHAINS-1:0]     scan_in,",
        "  output logic [CHAINS-1:0]     scan_out,",
        "  input  logic [NOISE_BITS-1:0] noise",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    lines += [f"    .{name:<{width}} ({value})," for name, value in connections]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------
def break_chain(netlist, output, design, chains, number):
    """Reconnects the scan input of the middle flop of a chain to that flop's
    own data input net."""
    chain = chains[number]
    if chain.fault or len(chain.flops) < 3:
        raise ValueError(f"chain {number} is not whole, so it cannot be broken on purpose")
    master, name, pins = design.leaves[chain.flops[len(chain.flops) // 2]]
    text = Path(netlist).read_text()
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_$]", name) else re.escape(name) + r"\s"
    instance = re.search(rf"{re.escape(master)}\s+{escaped}\s*\((.*?)\);", text, re.S)
    if not instance:
        raise ValueError(f"cannot find {name} in {netlist}")
    body = instance.group(1)
    data = re.search(r"\.D\(([^()]*)\)", body)
    scan = re.search(r"\.SI\(([^()]*)\)", body)
    if not data or not scan:
        raise ValueError(f"{name} has no D or SI connection")
    changed = body[:scan.start(1)] + data.group(1) + body[scan.end(1):]
    text = text[:instance.start(1)] + changed + text[instance.end(1):]
    Path(output).write_text(text)
    return name, scan.group(1).strip(), data.group(1).strip()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist of the level, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--black-boxes", nargs="*", default=[], help="macros, which hold no chain")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="PORT=VALUE in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--expect", help="plusargs of the flush testbench")
    parser.add_argument("--harness", help="shift-mode harness")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy of the first netlist")
    parser.add_argument("--broken", help="the broken copy")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlist:
            modules.update(Reader(Path(path).read_text()).modules())
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top}")
        masters = [name for name in used_masters(arguments.netlist) if name not in modules]
        cells = load_cells(arguments.liberty, [name for name in masters if name not in arguments.black_boxes])
        design = Design(modules, arguments.top, cells, arguments.black_boxes)
        design.hold(dict(item.split("=", 1) for item in arguments.held))
        chains, owner = trace(design, arguments.chains, arguments.scan_in, arguments.scan_out)
    except (ValueError, KeyError, StopIteration) as error:
        sys.exit(f"scan_chains.py: {error}")

    scan_flops = [index for index, leaf in enumerate(design.leaves) if design.cells[leaf[0]].is_scan_flop]
    plain_flops = [leaf[1] for leaf in design.leaves
                   if design.cells[leaf[0]].is_flop and not design.cells[leaf[0]].is_scan_flop]
    unchained = [design.leaves[index][1] for index in scan_flops if index not in owner]

    if arguments.break_chain is not None:
        try:
            name, old, new = break_chain(arguments.netlist[0], arguments.broken, design, chains, arguments.break_chain)
        except ValueError as error:
            sys.exit(f"scan_chains.py: {error}")
        print(f"scan_chains.py: {name} SI moved from {old} to {new} in {arguments.broken}")
        return

    # Chain table
    lines = [f"{'chain':>5}  {'flops':>6}  {'repeater inversions':>19}  {'scan_out':<9}  {'first flop .. last flop'}"]
    for chain in chains:
        polarity = "inverted" if chain.inverts else "true"
        if chain.fault:
            lines.append(f"{chain.number:>5}  {len(chain.flops):>6}  {chain.inverters:>19}  {'-':<9}  broken: {chain.fault}")
        else:
            first = design.leaves[chain.flops[0]][1] if chain.flops else "-"
            last = design.leaves[chain.flops[-1]][1] if chain.flops else "-"
            lines.append(f"{chain.number:>5}  {len(chain.flops):>6}  {chain.inverters:>19}  {polarity:<9}  {first} .. {last}")
    lines.append("")
    lines.append(f"scan flops in the netlist     {len(scan_flops)}")
    lines.append(f"scan flops on whole chains    {sum(len(chain.flops) for chain in chains if not chain.fault)}")
    lines.append(f"scan flops on no chain        {len(unchained)}" + (f"  ({' '.join(unchained[:4])})" if unchained else ""))
    lines.append(f"plain flops                   {len(plain_flops)}" + (f"  ({' '.join(plain_flops[:4])})" if plain_flops else ""))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")

    # Expected lengths: a broken chain is given as -1.
    if arguments.expect:
        plusargs = [f"+chains={arguments.chains}", f"+scan_flops={len(scan_flops)}"]
        for chain in chains:
            plusargs.append(f"+length{chain.number}={-1 if chain.fault else len(chain.flops)}")
            plusargs.append(f"+invert{chain.number}={int(chain.inverts)}")
        Path(arguments.expect).write_text(" ".join(plusargs) + "\n")

    if arguments.harness:
        held = dict(item.split("=", 1) for item in arguments.held)
        try:
            write_harness(arguments.harness, design.top, arguments.chains, arguments.clocks, held,
                          arguments.scan_in, arguments.scan_out)
        except ValueError as error:
            sys.exit(f"scan_chains.py: {error}")


if __name__ == "__main__":
    main()
