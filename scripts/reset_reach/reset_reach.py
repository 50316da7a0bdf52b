#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_reach.py  Reset reach of gated flops in a netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "\\")):
            continue
        yield token


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    # Each group is (kind, arguments, attributes, children)
    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";" and tokens[position] != "}":
                    value += " " + tokens[position]
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
                continue
            if tokens[position] != "(":
                raise CheckError(f"{path}: unexpected token {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = (name, arguments) + group_body()
                position += 1
                children.append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    if tokens[0] != "library":
        raise CheckError(f"{path}: not a Liberty library")
    position = 2
    while tokens[position] != "{":
        position += 1
    position += 1
    _, children = group_body()
    cells = {}
    for kind, arguments, attributes, body in children:
        if kind == "cell":
            cells[arguments[0]] = (attributes, body)
    return cells


# Boolean functions are compiled to closures over three values: 0, 1 and
# None for unknown.
def logic_not(value):
    return None if value is None else 1 - value


def logic_and(left, right):
    if left == 0 or right == 0:
        return 0
    if left is None or right is None:
        return None
    return 1


def logic_or(left, right):
    if left == 1 or right == 1:
        return 1
    if left is None or right is None:
        return None
    return 0


def logic_xor(left, right):
    if left is None or right is None:
        return None
    return left ^ right


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    rest = text.strip()
    while rest:
        match = FUNCTION_TOKEN.match(rest)
        if not match:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        rest = rest[match.end():].strip()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            inner = primary()
            node = lambda values, inner=inner: logic_not(inner(values))
        elif token == "(":
            node = expression()
            if peek() != ")":
                raise CheckError(f"unbalanced function {text!r}")
            position += 1
        elif token in ("0", "1"):
            node = lambda values, constant=int(token): constant
        elif token and token[0].isalpha() or token == "_":
            node = lambda values, name=token: values(name)
        else:
            raise CheckError(f"cannot read the function {text!r}")
        while peek() == "'":
            position += 1
            node = lambda values, inner=node: logic_not(inner(values))
        return node

    def term():
        nonlocal position
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                position += 1
            elif token is None or token in (")", "+", "|", "^"):
                return node
            right = primary()
            node = lambda values, left=node, right=right: logic_and(left(values), right(values))

    def exclusive():
        nonlocal position
        node = term()
        while peek() == "^":
            position += 1
            right = term()
            node = lambda values, left=node, right=right: logic_xor(left(values), right(values))
        return node

    def expression():
        nonlocal position
        node = exclusive()
        while peek() in ("+", "|"):
            position += 1
            right = exclusive()
            node = lambda values, left=node, right=right: logic_or(left(values), right(values))
        return node

    node = expression()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {text!r}")
    return node


class Cell:
    def __init__(self, name, attributes, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.gate = None
        self.latch = False
        gate_pins = {}
        for kind, arguments, pin_attributes, _ in body:
            if kind == "pin":
                for pin in arguments:
                    direction = pin_attributes.get("direction", "").strip('"')
                    if direction == "input":
                        self.inputs.append(pin)
                    elif direction == "output":
                        self.outputs[pin] = pin_attributes.get("function") or pin_attributes.get("state_function")
                    for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                 "clock_gate_out_pin"):
                        if pin_attributes.get(role, "").strip('"') == "true":
                            gate_pins[role] = pin
            elif kind == "ff":
                self.flop = {"state": arguments[0], "inverse": arguments[1] if len(arguments) > 1 else None,
                             "clock": pin_attributes.get("clocked_on"),
                             "next": pin_attributes.get("next_state"),
                             "clear": pin_attributes.get("clear"), "preset": pin_attributes.get("preset")}
            elif kind == "latch":
                self.latch = True
        if "clock_gating_integrated_cell" in attributes:
            self.gate = {"enable": gate_pins.get("clock_gate_enable_pin"),
                         "test": gate_pins.get("clock_gate_test_pin"),
                         "clock": gate_pins["clock_gate_clock_pin"],
                         "out": gate_pins["clock_gate_out_pin"]}
        self.functions = {}
        if not self.gate and not self.latch:
            for pin, function in self.outputs.items():
                if function and (not self.flop or self.flop["state"] not in function):
                    self.functions[pin] = compile_function(function)
        if self.flop:
            for key in ("clock", "next", "clear", "preset"):
                if self.flop[key]:
                    self.flop[key + "_function"] = compile_function(self.flop[key])
            self.flop["outputs"] = {pin: function for pin, function in self.outputs.items()
                                    if function and self.flop["state"] in function}


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"Liberty {path} not found")
        for name, (attributes, body) in parse_liberty(path).items():
            cells[name] = Cell(name, attributes, body)
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|"
                           r"[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]", re.S)


def verilog_tokens(text):
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith(("//", "/*", "(*")):
            continue
        tokens.append(token[1:] if token.startswith("\\") else token)
    return tokens


def constant_bits(token):
    size, rest = token.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if "x" not in digits else "x" * int(size)
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(("x" * width) if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width)
                       for digit in digits)
    bits = bits.zfill(int(size))[-int(size):]
    return ["$" + bit for bit in bits]


class Netlist:
    def __init__(self, path, top):
        tokens = verilog_tokens(Path(path).read_text())
        self.path = path
        modules = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise CheckError(f"{path}: unexpected {tokens[position]!r} outside a module")
            name = tokens[position + 1]
            end = tokens.index("endmodule", position)
            modules[name] = tokens[position + 2:end]
            position = end + 1
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        for other in modules:
            if other != top and any(token == other for token in modules[top]):
                raise CheckError(f"{path}: {top} instantiates module {other}; the check needs a flat netlist")
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.read_module(modules[top])

    def read_module(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg", "tri"):
                rest = statement[1:]
                if rest and rest[0] in ("wire", "reg", "signed"):
                    rest = rest[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                else:
                    msb = lsb = None
                for name in rest:
                    if name == ",":
                        continue
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if head != "wire" and head != "reg" and head != "tri":
                        self.ports[name] = head
            elif head == "assign":
                split = statement.index("=")
                left = self.bits(statement[1:split])
                right = self.bits(statement[split + 1:])
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["$0"] * (len(left) - len(right)) + right
                self.assigns.extend(zip(left, right))
            elif head in ("defparam", "supply0", "supply1"):
                continue
            else:
                self.read_instance(statement)

    def read_instance(self, statement):
        kind = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = statement[position]
        body = statement[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth = 0
            start = index + 2
            stop = start
            while True:
                if body[stop] == "(":
                    depth += 1
                elif body[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            nets = self.bits(body[start + 1:stop])
            if nets:
                pins[pin] = nets
            index = stop + 1
        self.instances.append((kind, name, pins))

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            item = []
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits.extend(self.bits(item))
                    item = []
                else:
                    item.append(token)
            bits.extend(self.bits(item))
            return bits
        token = tokens[0]
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return ["$" + bit for bit in bin(int(token))[2:].zfill(32)]
        if len(tokens) == 1:
            if token in self.widths:
                msb, lsb = self.widths[token]
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            return [token]
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{token}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        raise CheckError(f"{self.path}: cannot read the net {' '.join(tokens)}")


# ============================================================================
# Reset state
# ============================================================================

class Design:
    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        self.cells = cells
        self.clocks = set(clocks)
        self.driver = {}
        self.fanout = {}
        self.flops = []
        self.gates = []
        self.black_boxes = {}
        for index, (left, right) in enumerate(netlist.assigns):
            self.drive(left, ("assign", index))
            self.fanout.setdefault(right, []).append(("assign", index))
        for index, (kind, name, pins) in enumerate(netlist.instances):
            cell = cells.get(kind)
            if cell is None:
                self.black_boxes[kind] = self.black_boxes.get(kind, 0) + 1
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    raise CheckError(f"{name}: pin {pin} has {len(nets)} bits")
            for pin in cell.outputs:
                if pin in pins:
                    self.drive(pins[pin][0], ("cell", index))
            for pin in cell.inputs:
                if pin in pins:
                    self.fanout.setdefault(pins[pin][0], []).append(("cell", index))
            if cell.flop:
                self.flops.append(index)
            elif cell.gate:
                self.gates.append(index)
            elif cell.latch:
                raise CheckError(f"{name}: latch cell {kind} is not modelled")

    def drive(self, net, source):
        if net.startswith("$"):
            return
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = source

    def pin_net(self, index, pin):
        nets = self.netlist.instances[index][2].get(pin)
        return nets[0] if nets else "$x"

    def value(self, values, net):
        if net.startswith("$"):
            return {"$0": 0, "$1": 1}.get(net)
        return values.get(net)

    def evaluate(self, values, source):
        kind, index = source
        if kind == "assign":
            left, right = self.netlist.assigns[index]
            return {left: self.value(values, right)}
        cell_kind, _, pins = self.netlist.instances[index]
        cell = self.cells[cell_kind]
        read = lambda pin: self.value(values, pins[pin][0]) if pin in pins else None
        if cell.flop:
            state = values.get(("state", index))
            outputs = {}
            for pin, function in cell.flop["outputs"].items():
                if pin not in pins:
                    continue
                if function.strip() == cell.flop["state"]:
                    outputs[pins[pin][0]] = state
                elif function.strip() == cell.flop["inverse"]:
                    outputs[pins[pin][0]] = logic_not(state)
                else:
                    raise CheckError(f"{cell_kind}: output function {function} is not modelled")
            return outputs
        if cell.gate:
            return {pins[cell.gate["out"]][0]: None}
        return {pins[pin][0]: function(read) for pin, function in cell.functions.items() if pin in pins}

    def propagate(self, values, start):
        pending = list(start)
        while pending:
            source = pending.pop()
            for net, value in self.evaluate(values, source).items():
                if values.get(net, None) != value or net not in values:
                    values[net] = value
                    pending.extend(self.fanout.get(net, ()))

    def gate_open(self, values, index):
        cell = self.cells[self.netlist.instances[index][0]]
        enable = self.value(values, self.pin_net(index, cell.gate["enable"])) if cell.gate["enable"] else 0
        test = self.value(values, self.pin_net(index, cell.gate["test"])) if cell.gate["test"] else 0
        return logic_or(enable, test), enable, test

    # The clock of a flop is followed back through buffers, inverters,
    # muxes with a known select and clock gates to a clock input.
    def clock_path(self, values, net):
        gates = []
        seen = set()
        while True:
            if net in seen:
                return gates, f"loop at {net}"
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                if net in self.clocks:
                    return gates, None
                return gates, f"{net} is not a running clock"
            kind, index = source
            if kind == "assign":
                net = self.netlist.assigns[index][1]
                continue
            cell_kind, name, pins = self.netlist.instances[index]
            cell = self.cells[cell_kind]
            if cell.gate:
                gates.append(index)
                net = pins[cell.gate["clock"]][0]
                continue
            if cell.flop:
                return gates, f"clock from flop {name}"
            connected = [pin for pin in cell.inputs if pin in pins]
            if len(connected) == 1:
                net = pins[connected[0]][0]
                continue
            if set(connected) >= {"A0", "A1", "S"}:
                select = self.value(values, pins["S"][0])
                if select is None:
                    return gates, f"select of {name} unknown"
                net = pins["A1" if select else "A0"][0]
                continue
            return gates, f"clock through {cell_kind} {name}"

    def settle(self, reset, holds, rounds=64):
        values = {}
        for net, value in holds.items():
            values[net] = value
        values[reset[0]] = reset[1]
        for index in self.flops:
            values[("state", index)] = None
        everything = [("assign", index) for index in range(len(self.netlist.assigns))]
        everything += [("cell", index) for index in range(len(self.netlist.instances))
                       if self.netlist.instances[index][0] in self.cells]
        self.propagate(values, everything)
        paths = {}
        for step in range(rounds):
            updates = {}
            for index in self.flops:
                state = self.next_state(values, index, paths)
                if state != values[("state", index)]:
                    updates[index] = state
            if not updates:
                return values, paths, True
            for index, state in updates.items():
                values[("state", index)] = state
            self.propagate(values, [("cell", index) for index in updates])
        return values, paths, False

    def flop_terms(self, values, index, paths):
        cell_kind, _, pins = self.netlist.instances[index]
        flop = self.cells[cell_kind].flop
        read = lambda pin: self.value(values, pins[pin][0]) if pin in pins else None
        clear = flop["clear_function"](read) if flop.get("clear_function") else 0
        preset = flop["preset_function"](read) if flop.get("preset_function") else 0
        data = flop["next_function"](read)
        clock_pin = flop["clock"].strip("!'() ")
        gates, broken = self.clock_path(values, pins[clock_pin][0])
        closed = [gate for gate in gates if self.gate_open(values, gate)[0] != 1]
        paths[index] = (gates, broken, closed)
        return clear, preset, data, gates, broken, closed

    def next_state(self, values, index, paths):
        clear, preset, data, _, broken, closed = self.flop_terms(values, index, paths)
        if clear == 1 and preset != 1:
            return 0
        if preset == 1 and clear != 1:
            return 1
        if clear == 1 or preset == 1:
            return None
        if broken or closed:
            return None
        return data


# ============================================================================
# Report
# ============================================================================

def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def analyse(options):
    cells = read_cells(options.liberty)
    netlist = Netlist(options.netlist, options.top)
    if options.reset not in netlist.ports:
        raise CheckError(f"{options.netlist}: no port {options.reset}")
    holds = {}
    for hold in options.hold:
        net, _, value = hold.partition("=")
        if net not in netlist.ports or value not in ("0", "1"):
            raise CheckError(f"bad hold {hold}")
        holds[net] = int(value)
    for clock in options.clock:
        if clock not in netlist.ports:
            raise CheckError(f"{options.netlist}: no clock port {clock}")
    design = Design(netlist, cells, options.clock)
    if not design.flops:
        raise CheckError(f"{options.netlist}: no flops found")
    asserted = 0 if options.active == "low" else 1
    values, paths, settled = design.settle((options.reset, asserted), holds)
    if not settled:
        raise CheckError("the reset state did not settle in 64 cycles")

    flops = []
    for index in design.flops:
        _, name, _ = netlist.instances[index]
        clear, preset, data, gates, broken, closed = design.flop_terms(values, index, paths)
        pin = clear == 1 or preset == 1
        clocked = broken is None and not closed
        if gates:
            reached = clocked and (pin or data is not None)
        else:
            reached = pin or (clocked and data is not None)
        left = any(fnmatch.fnmatchcase(name, pattern) for pattern in options.leave)
        flops.append({"name": name, "register": register_name(name),
                      "gates": [netlist.instances[gate][1] for gate in gates],
                      "pin": pin, "clocked": clocked, "data": data is not None,
                      "state": values[("state", index)], "reached": reached, "left": left,
                      "why": broken or (("closed " + ", ".join(netlist.instances[gate][1] for gate in closed))
                                        if closed else None)})
    unused = [pattern for pattern in options.leave
              if not any(fnmatch.fnmatchcase(flop["name"], pattern) for flop in flops)]
    if unused:
        raise CheckError("no flop matches " + ", ".join(unused))

    gates = []
    for index in design.gates:
        _, name, _ = netlist.instances[index]
        opened, enable, test = design.gate_open(values, index)
        behind = [flop for flop in flops if name in flop["gates"]]
        gates.append({"name": name, "enable": enable, "test": test, "open": opened == 1,
                      "flops": behind})
    return design, gates, flops


def mark(value):
    return "x" if value is None else str(value)


def write_report(path, options, gates, flops):
    lines = [f"netlist {options.netlist}", f"reset   {options.reset} active {options.active}",
             f"holds   {' '.join(options.hold) or 'none'}", ""]
    for gate in gates:
        lines.append(f"gate {gate['name']}  enable {mark(gate['enable'])}  test {mark(gate['test'])}  "
                     f"{'open' if gate['open'] else 'CLOSED'} in reset")
        for flop in gate["flops"]:
            lines.append(f"  {flop['name']:<60} pin {'yes' if flop['pin'] else 'no ':<3}  "
                         f"data {'yes' if flop['data'] else 'no ':<3}  "
                         f"{'reached' if flop['reached'] else 'left' if flop['left'] else 'NOT REACHED'}")
        lines.append("")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the flops behind each clock gate of a netlist and fail "
                                                 "on any flop that reset should clear and does not reach.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--active", choices=("low", "high"), default="low")
    parser.add_argument("--clock", action="append", default=[], help="input that runs during reset")
    parser.add_argument("--hold", action="append", default=[], help="input held during reset, NET=0 or NET=1")
    parser.add_argument("--leave", action="append", default=[], help="flops that reset leaves (glob)")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--report", help="full listing of the gated flops")
    parser.add_argument("--list", help="JSON list of the gated registers")
    options = parser.parse_args()

    if not options.liberty:
        platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lib"
        io = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_io" / "lib"
        options.liberty = [str(platform / "sg13g2_stdcell_typ_1p20V_25C.lib"),
                           str(io / "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    if not options.clock:
        options.clock = ["clk"]
    name = Path(options.netlist).name
    try:
        if not Path(options.netlist).is_file():
            raise CheckError(f"netlist {options.netlist} not found")
        design, gates, flops = analyse(options)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"reset-reach: FAIL: {error}")
        return 1

    if design.black_boxes:
        print("reset-reach: black boxes " + ", ".join(f"{kind} x{count}" for kind, count in
                                                     sorted(design.black_boxes.items())))
    if not gates:
        print(f"reset-reach: {name}: no clock gate")
    for gate in gates:
        reached = sum(flop["reached"] for flop in gate["flops"])
        print(f"reset-reach: {gate['name']:<48} {'open' if gate['open'] else 'CLOSED':<6} in reset, "
              f"{reached} of {len(gate['flops'])} flops reached")
    missed = [flop for flop in flops if not flop["reached"] and not flop["left"]]
    left = [flop for flop in flops if flop["left"]]
    for flop in missed[:50]:
        print(f"reset-reach: not reached: {flop['name']} (pin {'yes' if flop['pin'] else 'no'}, "
              f"data {'yes' if flop['data'] else 'no'}, {flop['why'] or 'no reset term'})")
    if len(missed) > 50:
        print(f"reset-reach: ... and {len(missed) - 50} more")
    gated = sum(1 for flop in flops if flop["gates"])
    print(f"reset-reach: {name}: {len(flops)} flops, {gated} behind {len(gates)} gate{'' if len(gates) == 1 else 's'}, "
          f"{len(left)} left by reset, {len(missed)} not reached")
    if options.report:
        write_report(options.report, options, gates, flops)
    if options.list:
        Path(options.list).parent.mkdir(parents=True, exist_ok=True)
        Path(options.list).write_text(json.dumps(
            [{"gate": gate["name"], "registers": [flop["register"] for flop in gate["flops"]]}
             for gate in gates], indent=1) + "\n")
    print(f"reset-reach: {'PASS' if not missed else 'FAIL'}")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
