#!/usr/bin/env python3
# =============================================================================
# cones.py  Functional patch from a new netlist onto a routed one
# =============================================================================
"""Fan-in cones of the changed registers, as a patch for the ECO stage."""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Patterns per signature, with the leaves drawn at three biases so that wide
# ANDs and ORs toggle too.
PATTERN_BITS = 2048
BIASES = ((1, 1), (3, 0), (0, 3))

# Random patterns miss a difference that needs a rare input, such as one
# address of a wide decode, so a net of the base layout stands in for a net
# of the new netlist only where their decision diagrams are equal. A cone
# with more leaves or nodes than these is copied gate by gate instead.
DIAGRAM_LEAVES = 64
DIAGRAM_NODES = 100000


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False

    @property
    def combinational(self):
        return not self.sequential and not self.clock_gate and bool(self.outputs) and all(self.outputs.values())

    def is_output(self, pin):
        return bus_pin(pin) in self.outputs

    def is_clock(self, pin):
        return bus_pin(pin) in self.clocks


def bus_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.groups()
                    stack.append((kind, name.strip()))
                    if kind == "cell":
                        cells[name.strip()] = Cell(name.strip())
                    stack.extend([("", "")] * (line.count("{") - 1))
                elif "{" in line:
                    kind = re.match(r"^\s*(\w*)", line).group(1)
                    stack.extend([(kind, "")] * line.count("{"))
                elif stack:
                    found = attribute.match(line)
                    if found:
                        record_attribute(cells, stack, *found.groups())
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    return cells


def record_attribute(cells, stack, key, value):
    names = [name for kind, name in stack if kind == "cell"]
    if not names:
        return
    cell = cells[names[-1]]
    kind, name = stack[-1]
    if kind in ("ff", "latch", "statetable"):
        cell.sequential = True
    if key == "clock_gating_integrated_cell":
        cell.clock_gate = True
    if kind not in ("pin", "bus"):
        return
    if key == "direction":
        if value.strip() == "output":
            cell.outputs.setdefault(name, None)
        elif value.strip() == "input" and name not in cell.inputs:
            cell.inputs.append(name)
    elif key == "function" and name in cell.outputs:
        cell.outputs[name] = value.strip()
    elif key == "clock" and value.strip() == "true":
        cell.clocks.add(name)
    elif key == "ff":
        cell.sequential = True


def compile_function(text):
    """Liberty function to a Python expression over bit-vector inputs."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(m ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "m"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    expression = disjunction()
    return eval("lambda v, m: " + expression)


# -----------------------------------------------------------------------------
# Decision diagrams
# -----------------------------------------------------------------------------
class TooLarge(Exception):
    pass


class Manager:
    """Reduced ordered decision diagrams with one shared table. A node is an
    index: 0 and 1 are the constants."""

    def __init__(self, limit):
        self.limit = limit
        self.start = 0
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.order = {}
        self.one = Function(self, 1)

    def level(self, node):
        variable = self.nodes[node][0]
        return len(self.order) + 1 if variable is None else variable

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) - self.start >= self.limit:
                raise TooLarge()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return Function(self, self.make(self.order[key], 0, 1))

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(f), self.level(g), self.level(h))
        branches = []
        for side in (1, 2):
            parts = [node if self.level(node) != top else self.nodes[node][side] for node in (f, g, h)]
            branches.append(self.ite(*parts))
        result = self.make(top, branches[0], branches[1])
        self.cache[key] = result
        return result


class Function:
    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def wrap(self, other):
        if isinstance(other, Function):
            return other.node
        return 1 if other else 0

    def __and__(self, other):
        return Function(self.manager, self.manager.ite(self.node, self.wrap(other), 0))

    def __or__(self, other):
        return Function(self.manager, self.manager.ite(self.node, 1, self.wrap(other)))

    def __xor__(self, other):
        other = self.wrap(other)
        negated = self.manager.ite(other, 0, 1)
        return Function(self.manager, self.manager.ite(self.node, negated, other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __eq__(self, other):
        return isinstance(other, Function) and other.node == self.node

    def __hash__(self):
        return self.node


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_list(text):
    return [item for item in (part.strip() for part in text.split(",")) if item]


def read_verilog(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule"):
                break
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in split_list(names):
                name = net_name(name)
                if high is None:
                    netlist.ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        netlist.ports[f"{name}[{bit}]"] = direction
            continue
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            netlist.aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"cones.py: {path}: cannot read statement: {statement[:120]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(item) for item in split_list(value[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(value)
        # Taps and fill connect nothing.
        if pins:
            netlist.instances[net_name(name)] = (master, pins)
    return netlist


def constant(net):
    match = re.fullmatch(r"\d*'[bh]([01])", net)
    return match and match.group(1)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
class Design:
    """A netlist with drivers, loads and a value for every net."""

    def __init__(self, netlist, cells, width):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"cones.py: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                net = self.resolve(net)
                if cell.is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[self.resolve(port)] = (None, port)
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = 0
        part = self.width // len(BIASES)
        for index, (ands, ors) in enumerate(BIASES):
            word = generator.getrandbits(part)
            for _ in range(ands):
                word &= generator.getrandbits(part)
            for _ in range(ors):
                word |= generator.getrandbits(part)
            value |= word << (index * part)
        return value

    def source(self, net):
        """What drives a net: ("constant", bit), ("leaf", key, inverted) or
        ("gate", cell, pins, output)."""
        bit = constant(net)
        if bit is not None:
            return ("constant", bit)
        if net not in self.driver:
            return ("leaf", "undriven:" + net, False)
        instance, pin = self.driver[net]
        if instance is None:
            return ("leaf", "port:" + pin, False)
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.sequential:
            function = cell.outputs.get(pin) or ""
            return ("leaf", "state:" + instance, function.strip().startswith("IQN") or pin.startswith("QN"))
        if not cell.combinational:
            return ("leaf", f"pin:{instance}/{pin}", False)
        return ("gate", cell, pins, pin)

    def evaluate(self, net, leaf, mask, memo):
        """Value of a net from leaf(key), with memo for the nets done."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind, *rest = self.source(current)
            if kind == "constant":
                memo[current] = mask if rest[0] == "1" else 0
            elif kind == "leaf":
                key, inverted = rest
                memo[current] = (mask ^ leaf(key)) if inverted else leaf(key)
            else:
                cell, pins, output = rest
                missing = [self.resolve(pins[name]) for name in cell.inputs
                           if name in pins and self.resolve(pins[name]) not in memo]
                if missing:
                    if len(stack) > 200000:
                        raise SystemExit("cones.py: a combinational loop")
                    stack.extend(missing)
                    continue
                inputs = {name: memo[self.resolve(pins[name])] if name in pins else 0 for name in cell.inputs}
                memo[current] = function_of(cell, output)(inputs, mask) & mask
            stack.pop()
        return memo[net]

    def value(self, net):
        return self.evaluate(net, self.leaf, self.mask, self.values)

    def support(self, net):
        """Leaves of a net's cone, as a frozenset of keys."""
        net = self.resolve(net)
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            kind, *rest = self.source(current)
            if kind == "constant":
                self.supports[current] = frozenset()
            elif kind == "leaf":
                self.supports[current] = frozenset([rest[0]])
            else:
                cell, pins, _ = rest
                inputs = [self.resolve(pins[name]) for name in cell.inputs if name in pins]
                missing = [name for name in inputs if name not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                self.supports[current] = frozenset().union(*(self.supports[name] for name in inputs))
            stack.pop()
        return self.supports[net]


_functions = {}


def function_of(cell, pin):
    key = (cell.name, pin)
    if key not in _functions:
        _functions[key] = compile_function(cell.outputs[pin])
    return _functions[key]


# -----------------------------------------------------------------------------
# Positions from the routed DEF
# -----------------------------------------------------------------------------
def read_positions(path):
    positions = {}
    inside = False
    entry = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if ";" not in line:
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            entry = ""
    return positions


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    def __init__(self, new, base, positions, skip_ports):
        self.new = new
        self.base = base
        self.positions = positions
        self.skip_ports = skip_ports
        self.cells = []
        self.nets = []
        self.pins = []
        self.moves = []
        self.moved = set()
        self.flops = []
        self.built = {}
        self.changed = []
        self.index = 0
        self.centre = None
        self.by_value = defaultdict(list)
        self.manager = Manager(DIAGRAM_NODES)
        self.new_diagrams = {}
        self.base_diagrams = {}
        self.functions = {id(new): {}, id(base): {}}

    def index_base(self):
        clock_nets = self.clock_nets(self.base)
        for net in set(self.base.driver) | set(self.base.loads):
            if net in clock_nets or constant(net):
                continue
            self.by_value[self.base.value(net)].append(net)

    @staticmethod
    def clock_nets(design):
        nets = set()
        for name, (master, pins) in design.netlist.instances.items():
            cell = design.cells[master]
            for pin in cell.clocks:
                if pin in pins:
                    nets.add(design.resolve(pins[pin]))
            if cell.clock_gate or name.startswith("clkbuf"):
                for pin in cell.outputs:
                    if pin in pins:
                        nets.add(design.resolve(pins[pin]))
        return nets

    def place_of(self, net):
        instance, pin = self.base.driver.get(net, (None, None))
        if instance is None:
            return None
        return self.positions.get(instance)

    def existing(self, net, near):
        """Nearest base net with the same function as the new net."""
        candidates = self.by_value.get(self.new.value(net))
        if not candidates:
            return None

        def distance(candidate):
            place = self.place_of(candidate)
            if place is None or near is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        for candidate in sorted(sorted(candidates), key=distance):
            if self.same_function(net, candidate):
                return candidate
        return None

    def same_function(self, net, base_net):
        """True only where the decision diagrams of both cones are equal."""
        new_source = self.new.source(self.new.resolve(net))
        base_source = self.base.source(self.base.resolve(base_net))
        if new_source[0] == "leaf" and base_source[0] == "leaf":
            return new_source == base_source
        new = self.diagram(self.new, net, self.new_diagrams)
        base = self.diagram(self.base, base_net, self.base_diagrams)
        return new is not None and base is not None and new == base

    def diagram(self, design, net, results):
        """Decision diagram of a net, or None where it is too large. The
        table starts afresh once it holds several cones' worth of nodes."""
        net = design.resolve(net)
        if net not in results:
            if len(self.manager.nodes) > 4 * DIAGRAM_NODES:
                self.manager = Manager(DIAGRAM_NODES)
                self.new_diagrams.clear()
                self.base_diagrams.clear()
                self.functions = {id(self.new): {}, id(self.base): {}}
            results[net] = None
            self.manager.start = len(self.manager.nodes)
            if len(design.support(net)) <= DIAGRAM_LEAVES:
                try:
                    results[net] = design.evaluate(net, self.manager.variable, self.manager.one,
                                                   self.functions[id(design)])
                except TooLarge:
                    pass
        return results[net]

    def index_gates(self):
        self.gates = {}
        for name, (master, pins) in self.base.netlist.instances.items():
            cell = self.base.cells[master]
            if not cell.combinational or len(cell.outputs) != 1:
                continue
            output = next(iter(cell.outputs))
            if output not in pins:
                continue
            key = (footprint(master), tuple(sorted((pin, self.base.resolve(net)) for pin, net in pins.items()
                                                   if pin != output)))
            self.gates.setdefault(key, self.base.resolve(pins[output]))

    def build(self, net, near):
        """Base net that carries the new netlist's net, made where needed."""
        net = self.new.resolve(net)
        if net in self.built:
            return self.built[net]
        found = self.existing(net, near)
        if found is not None:
            self.built[net] = found
            return found
        instance, pin = self.new.driver.get(net, (None, None))
        if instance is None:
            raise SystemExit(f"cones.py: {net} of the new netlist has no equal in the base")
        master, pins = self.new.netlist.instances[instance]
        cell = self.new.cells.get(master)
        if not (cell.combinational or cell.sequential) or (cell.sequential and instance in self.base.netlist.instances):
            raise SystemExit(f"cones.py: {instance}/{pin} of the new netlist differs from the base's")
        if cell.sequential:
            return self.new_flop(instance, master, pins, net)

        inputs = [(input_pin, self.build(pins[input_pin], near)) for input_pin in cell.inputs if input_pin in pins]
        if len(cell.outputs) == 1:
            same = self.gates.get((footprint(master), tuple(sorted(inputs))))
            if same is not None:
                self.built[net] = same
                return same
        self.index += 1
        name = f"eco_cell_{self.index}"
        self.cells.append((name, master))
        for output, output_net in pins.items():
            if output in cell.outputs:
                created = f"eco_net_{self.index}_{output}"
                self.nets.append(created)
                self.pins.append((name, output, created))
                self.built[self.new.resolve(output_net)] = created
        for input_pin, base_net in inputs:
            self.pins.append((name, input_pin, base_net))
        return self.built[net]

    def new_flop(self, instance, master, pins, net):
        cell = self.new.cells[master]
        output = next(pin for pin in cell.outputs if pins.get(pin) and self.new.resolve(pins[pin]) == net)
        created = f"eco_net_{len(self.flops) + 1}_{instance.split('.')[-1].split('$')[0]}"
        created = re.sub(r"[^\w]", "_", created)
        self.nets.append(created)
        self.built[net] = created
        clock = self.clock_root(self.new, instance)
        self.flops.append((instance, master, clock))
        self.cells.append((instance, master))
        self.pins.append((instance, output, created))
        for input_pin in cell.inputs:
            if input_pin in cell.clocks or input_pin not in pins:
                continue
            self.pins.append((instance, input_pin, self.build(pins[input_pin], self.centre)))
        return created

    @staticmethod
    def clock_root(design, instance):
        master, pins = design.netlist.instances[instance]
        cell = design.cells[master]
        net = design.resolve(pins[next(iter(cell.clocks))])
        while True:
            driver, pin = design.driver.get(net, (None, None))
            if driver is None:
                return "port:" + pin if pin else "net:" + net
            master, pins = design.netlist.instances[driver]
            driver_cell = design.cells.get(master)
            if driver_cell and driver_cell.clock_gate:
                return "gate:" + driver
            function = (driver_cell.outputs.get(pin) or "") if driver_cell else ""
            inputs = driver_cell.inputs if driver_cell else []
            if len(inputs) == 1 and function.replace("(", "").replace(")", "").strip() == inputs[0]:
                net = design.resolve(pins[inputs[0]])
                continue
            raise SystemExit(f"cones.py: the clock of {instance} passes {driver}, a {master}")

    # Endpoints
    def endpoints(self):
        for name, (master, pins) in sorted(self.new.netlist.instances.items()):
            cell = self.new.cells[master]
            if cell.combinational:
                continue
            for pin, net in sorted(pins.items()):
                if not cell.is_output(pin) and not cell.is_clock(pin):
                    yield name, pin, net
        for port, direction in sorted(self.new.netlist.ports.items()):
            if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in self.skip_ports):
                yield None, port, port

    def base_endpoint_net(self, instance, pin):
        if instance is None:
            return self.base.resolve(pin)
        master, pins = self.base.netlist.instances[instance]
        net = pins.get(pin)
        return self.base.resolve(net) if net else None

    def compute(self):
        self.index_base()
        self.index_gates()
        new_registers = [name for name, (master, _) in self.new.netlist.instances.items()
                         if self.new.cells.get(master) and self.new.cells[master].sequential
                         and name not in self.base.netlist.instances]
        gone = [name for name, (master, _) in self.base.netlist.instances.items()
                if self.base.cells.get(master) and self.base.cells[master].sequential
                and name not in self.new.netlist.instances]
        if gone:
            raise SystemExit(f"cones.py: the new netlist lacks registers of the base, first {sorted(gone)[:5]}")

        new_leaves = {"state:" + name for name in new_registers}
        reference = []
        for instance, pin, net in self.endpoints():
            if instance is not None and instance not in self.base.netlist.instances:
                continue
            base_net = self.base_endpoint_net(instance, pin)
            if base_net is not None and self.unchanged(net, base_net, new_leaves):
                continue
            near = self.place_of(base_net) if base_net else None
            if near is not None:
                reference.append(near)
            self.changed.append((instance, pin, net, base_net, near))

        centre = None
        if reference:
            centre = (sum(x for x, _ in reference) // len(reference), sum(y for _, y in reference) // len(reference))
        self.centre = centre
        for instance, pin, net, base_net, near in self.changed:
            target = self.build(net, near or centre)
            self.move(instance, pin, base_net, target, self.new.value(net))
        for name in new_registers:
            if name not in {flop for flop, _, _ in self.flops}:
                master, pins = self.new.netlist.instances[name]
                cell = self.new.cells[master]
                output = next(pin for pin in cell.outputs if pin in pins)
                self.build(pins[output], self.centre)

    def unchanged(self, net, base_net, new_leaves):
        """Equal signatures and no new register in the cone. The proof of
        the layout against the new netlist checks the rest."""
        if self.new.value(net) != self.base.value(base_net):
            return False
        return not self.new.support(net) & new_leaves

    def move(self, instance, pin, base_net, target, want):
        """Moves the endpoint, or the buffers that feed it alone, to target."""
        current = (instance, pin)
        net = base_net
        while net is not None:
            driver, driver_pin = self.base.driver.get(net, (None, None))
            if driver is None:
                break
            master, pins = self.base.netlist.instances[driver]
            cell = self.base.cells[master]
            if not is_buffer(cell):
                break
            if not all(self.wants(load, want) for load in self.base.loads[net]):
                break
            current = (driver, cell.inputs[0])
            net = self.base.resolve(pins[cell.inputs[0]])
        if current not in self.moved:
            self.moved.add(current)
            self.moves.append((current[0] or "", current[1], target))

    def wants(self, load, value):
        instance, pin = load
        for changed_instance, changed_pin, net, _, _ in self.changed:
            if (changed_instance, changed_pin) == (instance, pin):
                return self.new.value(net) == value
        master, pins = self.base.netlist.instances[instance]
        cell = self.base.cells[master]
        if not is_buffer(cell):
            return False
        output = next(iter(cell.outputs))
        net = self.base.resolve(pins[output])
        loads = self.base.loads[net]
        return bool(loads) and all(self.wants(other, value) for other in loads)


def footprint(master):
    return re.sub(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$", "", master)


def is_buffer(cell):
    if not cell.combinational or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = next(iter(cell.outputs.values())).replace("(", "").replace(")", "").strip()
    return function == cell.inputs[0]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, patch):
    with open(path, "w") as out:
        out.write("# Functional patch, written by flow/eco/cones.py\n\n")
        out.write("set eco_cells {\n")
        for name, master in patch.cells:
            out.write(f"    {{{tcl_word(name)} {master}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for net in patch.nets:
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n\nset eco_pins {\n")
        for instance, pin, net in patch.pins:
            out.write(f"    {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_moves {\n")
        for instance, pin, net in patch.moves:
            out.write(f"    {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_flops {\n")
        for instance, master, clock in patch.flops:
            out.write(f"    {{{tcl_word(instance)} {master} {tcl_word(clock)}}}\n")
        out.write("}\n")


def write_report(path, patch):
    with open(path, "w") as out:
        out.write(f"{'changed endpoints':<24} {len(patch.changed):6d}\n")
        out.write(f"{'new registers':<24} {len(patch.flops):6d}\n")
        out.write(f"{'new cells':<24} {len(patch.cells):6d}\n")
        out.write(f"{'new nets':<24} {len(patch.nets):6d}\n")
        out.write(f"{'pins moved':<24} {len(patch.moves):6d}\n\n")
        for instance, pin, _, base_net, _ in patch.changed:
            out.write(f"changed  {instance or 'port'}/{pin}  base net {base_net}\n")
        for instance, master, clock in patch.flops:
            out.write(f"register {instance}  {master}  clock {clock}\n")
        for instance, pin, net in patch.moves:
            out.write(f"move     {instance or 'port'}/{pin} -> {net}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs that the layout rewires, such as scan outputs")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    width = PATTERN_BITS * len(BIASES)
    new = Design(read_verilog(args.new), cells, width)
    base = Design(read_verilog(args.base), cells, width)
    patch = Patch(new, base, read_positions(args.def_file), args.skip_ports)
    patch.compute()
    write_patch(args.patch, patch)
    write_report(args.report, patch)
    print(f"cones: {len(patch.changed)} endpoints changed, {len(patch.flops)} new registers, "
          f"{len(patch.cells)} new cells, {len(patch.moves)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
