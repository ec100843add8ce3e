#!/usr/bin/env python3
# =============================================================================
# cell_models.py  Zero-delay Verilog models of kit cells from Liberty
# =============================================================================
"""Zero-delay Verilog models of the kit cells that a netlist uses, written
from their Liberty functions. The kit's own models rest on user-defined
primitives, which Verilator does not take."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# A simple attribute may end at its line's end instead of a semicolon, so
# line ends are kept as tokens.
TOKEN = re.compile(r'[ \t\r]+|\\\n|\n|"(?:[^"\\]|\\[\s\S])*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\\\n" or (token.isspace() and token != "\n"):
            continue
        if token.startswith('"'):
            token = token[1:-1].replace("\\\n", " ")
        yield token


def significant(stream):
    for token in stream:
        if token != "\n":
            return token
    raise ValueError("library ends early")


def parse_group(stream, kind, arguments):
    group = Group(kind, arguments)
    for token in stream:
        if token == "\n":
            continue
        if token == "}":
            return group
        name = token
        following = significant(stream)
        if following == ":":
            value = significant(stream)
            terminator = next(stream)
            while terminator not in (";", "\n"):
                value += " " + terminator
                terminator = next(stream)
            group.attributes[name] = value
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item not in (",", "\n"):
                    values.append(item)
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, name, values))
            elif after not in (";", "\n"):
                raise ValueError(f"unexpected '{after}' after {name}")
        else:
            raise ValueError(f"unexpected '{following}' after {name}")
    raise ValueError(f"group {kind} is not closed")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted=None):
    """Cells of the Liberty files, each parsed alone, keyed by name."""
    cells = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in paths:
        with open_text(path) as handle:
            lines = None
            depth = 0
            for line in handle:
                if lines is None:
                    found = start.match(line)
                    if found and (wanted is None or found.group(1) in wanted):
                        lines = [line]
                        name = found.group(1)
                        depth = line.count("{") - line.count("}")
                    continue
                lines.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    stream = tokens("".join(lines))
                    for expected in ("cell", "(", name, ")", "{"):
                        if significant(stream) != expected:
                            raise ValueError(f"{path}: cannot read the header of cell {name}")
                    cells[name] = parse_group(stream, "cell", [name])
                    lines = None
    return cells


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------
# Liberty binds ! and ' tightest, then ^, then * & and juxtaposition, then +
# and |. The tree is written back fully bracketed.
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_not()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        tree = self.parse_atom()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        item = self.take()
        if item == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced brackets")
            return tree
        if item in ("0", "1"):
            return ("constant", int(item))
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", item):
            return ("name", item)
        raise ValueError(f"unexpected '{item}'")

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "constant":
            return f"1'b{tree[1]}"
        if kind == "name":
            return tree[1]
        if kind == "not":
            return f"~{self.verilog(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(tree[1])} {operator} {self.verilog(tree[2])})"

    def value(self, inputs, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "constant":
            return tree[1]
        if kind == "name":
            return inputs[tree[1]]
        if kind == "not":
            return 1 - self.value(inputs, tree[1])
        left = self.value(inputs, tree[1])
        right = self.value(inputs, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "name":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))


# -----------------------------------------------------------------------------
# Cell description
# -----------------------------------------------------------------------------
# The only state table in the kit is the clock gate's latch, open while CLK is
# low, which is checked row by row before its model is written.
GATE_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.register = None
        self.gate = False
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            pin_name = pin.arguments[0]
            if direction == "input":
                self.inputs.append(pin_name)
            elif direction == "output":
                self.outputs.append(pin_name)
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function:
                    self.functions[pin_name] = Expression(function)
        registers = group.find("ff")
        if len(registers) > 1 or group.find("latch") or group.find("ff_bank"):
            raise ValueError(f"{name}: storage of a kind that is not modelled")
        if registers:
            self.register = registers[0]
        tables = group.find("statetable")
        if tables:
            table = " ".join(tables[0].attributes.get("table", "").replace(",", " , ").split())
            gate = group.attributes.get("clock_gating_integrated_cell", "")
            if gate != "latch_posedge_precontrol" or table != GATE_TABLE \
                    or tables[0].arguments != ["CLK ENA SE", "IQ"]:
                raise ValueError(f"{name}: state table of a kind that is not modelled")
            self.gate = True
        for pin in self.outputs:
            if pin not in self.functions:
                raise ValueError(f"{name}: output {pin} has no function")

    @property
    def is_flop(self):
        return self.register is not None

    @property
    def is_scan_flop(self):
        return self.is_flop and "SI" in self.inputs and "SE" in self.inputs

    def state_names(self):
        return list(self.register.arguments) if self.register else []

    def single_stage(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        if self.is_flop or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions[self.outputs[0]]
        pin = self.inputs[0]
        low, high = function.value({pin: 0}), function.value({pin: 1})
        if (low, high) == (0, 1):
            return "buffer"
        if (low, high) == (1, 0):
            return "inverter"
        return None

    def stage_through(self, pin, fixed):
        """'buffer' or 'inverter' from input pin to the one output, with every
        other input at the value in fixed, else None."""
        if self.is_flop or self.gate or len(self.outputs) != 1 or pin not in self.inputs:
            return None
        others = [name for name in self.inputs if name != pin]
        if any(name not in fixed for name in others):
            return None
        function = self.functions[self.outputs[0]]
        values = {name: fixed[name] for name in others}
        low, high = function.value({**values, pin: 0}), function.value({**values, pin: 1})
        if (low, high) == (0, 1):
            return "buffer"
        if (low, high) == (1, 0):
            return "inverter"
        return None

    def scan_inverts(self, output):
        """Whether the output shows the inverse of the bit shifted in on SI."""
        true_state, complement = self.state_names()
        next_state = Expression(self.register.attributes["next_state"])
        seen = []
        for bit in (0, 1):
            inputs = {pin: 0 for pin in self.inputs}
            inputs.update(SE=1, SI=bit)
            state = next_state.value(inputs)
            seen.append(self.functions[output].value({true_state: state, complement: 1 - state}))
        if seen == [0, 1]:
            return False
        if seen == [1, 0]:
            return True
        raise ValueError(f"{self.name}: {output} does not follow SI in shift")

    # -------------------------------------------------------------------------
    # Model text
    # -------------------------------------------------------------------------
    def verilog(self):
        pins = self.outputs + self.inputs
        lines = [f"module {self.name} ({', '.join(pins)});"]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += [f"  input  {pin};" for pin in self.inputs]
        if self.is_flop:
            lines += self.flop_lines()
        elif self.gate:
            lines += ["  reg IQ;",
                      "  always @(CLK or ENA or SE)",
                      "    if (!CLK)",
                      "      IQ = ENA | SE;"]
        for pin in self.outputs:
            lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def flop_lines(self):
        true_state, complement = self.state_names()
        attributes = self.register.attributes
        clock = Expression(attributes["clocked_on"])
        if clock.tree[0] == "name":
            edge = f"posedge {clock.tree[1]}"
        elif clock.tree[0] == "not" and clock.tree[1][0] == "name":
            edge = f"negedge {clock.tree[1][1]}"
        else:
            raise ValueError(f"{self.name}: clock '{attributes['clocked_on']}' is not a pin")
        lines = [f"  reg {true_state};", f"  wire {complement} = ~{true_state};"]
        events = [edge]
        branches = []
        for kind, value in (("clear", 0), ("preset", 1)):
            if kind in attributes:
                lines.append(f"  wire {kind} = {Expression(attributes[kind]).verilog()};")
                events.append(f"posedge {kind}")
                branches.append((kind, value))
        if len(branches) == 2 and attributes.get("clear_preset_var1") not in (None, "L"):
            raise ValueError(f"{self.name}: clear and preset together are not modelled")
        next_state = Expression(attributes["next_state"]).verilog()
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for kind, value in branches:
            lines.append(f"    {keyword} ({kind}) {true_state} <= 1'b{value};")
            keyword = "else if"
        if branches:
            lines.append(f"    else {true_state} <= {next_state};")
        else:
            lines.append(f"    {true_state} <= {next_state};")
        return lines


def load_cells(libraries, wanted):
    groups = read_cells(libraries, set(wanted))
    missing = sorted(set(wanted) - set(groups))
    if missing:
        raise ValueError(f"no Liberty for {' '.join(missing[:6])}")
    return {name: Cell(name, group) for name, group in groups.items()}


# -----------------------------------------------------------------------------
# Netlist cells
# -----------------------------------------------------------------------------
def used_masters(netlists):
    """Master names of the instances in structural netlists, modules excluded."""
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    masters, modules = set(), set()
    for path in netlists:
        text = Path(path).read_text()
        modules.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))
        masters.update(match.group(1) for match in statement.finditer(text)
                       if match.group(1) not in keywords)
    return sorted(masters - modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modelled")
    parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere, such as macros")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = [name for name in used_masters(arguments.netlist) if name not in arguments.skip]
    try:
        cells = load_cells(arguments.liberty, wanted)
    except (ValueError, StopIteration) as error:
        sys.exit(f"cell_models.py: {error}")

    with open(arguments.output, "w") as out:
        out.write("// Zero-delay cell models written from Liberty\n")
        for name in sorted(cells):
            out.write("\n" + cells[name].verilog())
    flops = sum(1 for cell in cells.values() if cell.is_flop)
    gates = sum(1 for cell in cells.values() if cell.gate)
    print(f"cell_models.py: {len(cells)} cells, {flops} flops, {gates} clock gates -> {arguments.output}")


if __name__ == "__main__":
    main()
