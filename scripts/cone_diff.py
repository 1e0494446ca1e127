#!/usr/bin/env python3
"""Next-state functions of two gate netlists of one module, compared register
by register, port by port and macro pin by macro pin on random vectors.

    cone_diff.py --top MODULE --golden NEW.v --candidate OLD.v --liberty LIB... \\
        [--hold scan_en=0 --hold 'scan_in[*]=0'] [--vectors 4096 --seed 1] --out DIFF.txt

Exit 0 when the comparison ran, whatever it found, and 2 when a netlist or
Liberty file could not be read or evaluated.
"""
import argparse
import gzip
import hashlib
import re
import sys
import time

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
SPARE = re.compile(r"spare_\d+_")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.attributes = {}
        self.ff = None
        self.storage = []
        self.memory = False


class Pin:
    def __init__(self, name, bus=False):
        self.name = name
        self.bus = bus
        self.attributes = {}


GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
PIN_ATTRIBUTES = {"direction", "function", "clock", "bus_type", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}


def read_liberty(path, cells, types):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    in_comment = False
    try:
        handle = opener(path, "rt")
        lines = handle.readlines()
        handle.close()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    found = 0
    for line in lines:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                continue
            line = line[end + 2:]
            in_comment = False
        while "/*" in line:
            start = line.find("/*")
            end = line.find("*/", start + 2)
            if end < 0:
                line = line[:start]
                in_comment = True
                break
            line = line[:start] + line[end + 2:]
        opens = line.count("{")
        if opens:
            match = GROUP.match(line)
            group, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
            parent = stack[-1] if stack else None
            record = None
            if parent is not None and parent[0] == "library":
                if group == "cell":
                    record = cells[argument] = Cell(argument)
                    found += 1
                elif group == "type":
                    record = types[argument] = {}
            elif parent is not None and parent[0] == "cell":
                cell = parent[1]
                if group in ("pin", "bus"):
                    record = cell.pins[argument] = Pin(argument, bus=group == "bus")
                elif group == "ff":
                    record = cell.ff = {"variables": [v.strip() for v in argument.split(",")]}
                elif group in ("latch", "statetable"):
                    cell.storage.append(group)
                elif group == "memory":
                    cell.memory = True
            elif group == "library":
                record = "library"
            kind = "library" if record == "library" else group
            stack.append((kind if record is not None else None, record))
            for _ in range(opens - 1):
                stack.append((None, None))
        elif stack and stack[-1][1] is not None and ":" in line:
            match = ATTRIBUTE.match(line)
            if match:
                key, value = match.group(1), match.group(2).strip('"')
                kind, record = stack[-1]
                if kind == "cell":
                    record.attributes[key] = value
                elif kind in ("pin", "bus") and key in PIN_ATTRIBUTES:
                    record.attributes[key] = value
                elif kind in ("ff", "type"):
                    record[key] = value
        for _ in range(line.count("}")):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    if not found:
        raise Unreadable(f"{path}: no cell")


# Liberty function text as a Python expression over pin names, M the all-ones mask
def python_function(text, where):
    tokens = re.findall(r"\w+|[!'*&+|^()]|\S", text)
    position = 0
    pins = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = f"(M ^ {primary()})"
        elif token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"{where}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = "M" if token == "1" else "0"
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in pins:
                pins.append(token)
            node = f"p_{token}"
        else:
            raise Unreadable(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            node = f"(M ^ {node})"
        return node

    # Liberty binds XOR tighter than AND, and AND tighter than OR
    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = f"({node} ^ {primary()})"
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = f"({node} & {exclusive()})"
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = f"({node} | {both()})"
        return node

    if not tokens:
        raise Unreadable(f"{where}: empty function")
    expression = either()
    if position != len(tokens):
        raise Unreadable(f"{where}: cannot read function {text!r}")
    return expression, pins


class Function:
    def __init__(self, text, where):
        expression, self.pins = python_function(text, where)
        arguments = ", ".join(["M"] + [f"p_{pin}" for pin in self.pins])
        self.evaluate = eval(f"lambda {arguments}: {expression}")
        self.text = text


class Model:
    """What the comparison needs of one Liberty cell"""

    def __init__(self, cell, types):
        self.name = cell.name
        self.inputs = [p for p, pin in cell.pins.items() if pin.attributes.get("direction") == "input"]
        self.outputs = [p for p, pin in cell.pins.items() if pin.attributes.get("direction") == "output"]
        self.widths = {}
        for name, pin in cell.pins.items():
            if pin.bus:
                kind = types.get(pin.attributes.get("bus_type", ""))
                if not kind or "bit_width" not in kind:
                    raise Unreadable(f"{cell.name}: bus {name} has no known bus_type")
                self.widths[name] = int(kind["bit_width"])
        self.functions = {}
        gate = cell.attributes.get("clock_gating_integrated_cell")
        if gate:
            if gate != "latch_posedge_precontrol":
                raise Unreadable(f"{cell.name}: clock gate of kind {gate} is not handled")
            self.kind = "gate"

            def role(flag):
                found = [p for p, pin in cell.pins.items() if pin.attributes.get(flag) == "true"]
                return found

            clock, out = role("clock_gate_clock_pin"), role("clock_gate_out_pin")
            if len(clock) != 1 or len(out) != 1:
                raise Unreadable(f"{cell.name}: clock gate without one clock and one output pin")
            self.clock, self.output = clock[0], out[0]
            self.enables = role("clock_gate_enable_pin") + role("clock_gate_test_pin")
            if not self.enables:
                raise Unreadable(f"{cell.name}: clock gate without an enable pin")
        elif cell.ff:
            self.kind = "flop"
            ff = cell.ff
            if "clear" in ff or "preset" in ff:
                raise Unreadable(f"{cell.name}: flops with a clear or preset are not handled")
            if len(ff["variables"]) != 2 or "clocked_on" not in ff or "next_state" not in ff:
                raise Unreadable(f"{cell.name}: incomplete ff group")
            self.state, self.state_inverse = ff["variables"]
            clocked = ff["clocked_on"].replace(" ", "")
            self.falling = clocked.startswith("!")
            self.clock = clocked.lstrip("!")
            if self.clock not in self.inputs:
                raise Unreadable(f"{cell.name}: clocked_on {ff['clocked_on']} is no input pin")
            self.next_state = Function(ff["next_state"], cell.name)
            # Polarity: the stored value is what D carries in with every other pin low
            if "D" not in self.next_state.pins:
                raise Unreadable(f"{cell.name}: next_state has no D")
            values = {pin: 0 for pin in self.next_state.pins}
            low = self.next_state.evaluate(1, *[values[p] for p in self.next_state.pins])
            values["D"] = 1
            high = self.next_state.evaluate(1, *[values[p] for p in self.next_state.pins])
            if (low, high) == (0, 1):
                self.inverted = False
            elif (low, high) == (1, 0):
                self.inverted = True
            else:
                raise Unreadable(f"{cell.name}: next_state {ff['next_state']} does not follow D")
            for output in self.outputs:
                text = cell.pins[output].attributes.get("function")
                if text is None:
                    raise Unreadable(f"{cell.name}: output {output} has no function")
                self.functions[output] = Function(text, cell.name)
                unknown = set(self.functions[output].pins) - {self.state, self.state_inverse}
                if unknown:
                    raise Unreadable(f"{cell.name}: output {output} reads {sorted(unknown)}")
        elif cell.storage:
            raise Unreadable(f"{cell.name}: {cell.storage[0]} cells are not handled")
        elif cell.memory:
            self.kind = "macro"
            self.clocks = {p for p, pin in cell.pins.items() if pin.attributes.get("clock") == "true"}
        else:
            self.kind = "logic"
            if not self.outputs:
                raise Unreadable(f"{cell.name}: no output pin")
            for output in self.outputs:
                text = cell.pins[output].attributes.get("function")
                if text is None:
                    raise Unreadable(f"{cell.name}: output {output} has no function")
                self.functions[output] = Function(text, cell.name)
                unknown = set(self.functions[output].pins) - set(self.inputs)
                if unknown:
                    raise Unreadable(f"{cell.name}: output {output} reads {sorted(unknown)}")
            self.buffer = (len(self.outputs) == 1 and len(self.inputs) == 1
                           and self.functions[self.outputs[0]].evaluate(1, 1) == 1
                           and self.functions[self.outputs[0]].evaluate(1, 0) == 0)


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.types = {}
        for path in paths:
            read_liberty(path, self.cells, self.types)
        self.models = {}

    def model(self, name):
        if name not in self.models:
            self.models[name] = Model(self.cells[name], self.types) if name in self.cells else None
        return self.models[name]


# ---------------------------------------------------------------- netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def plain(name):
    """An escaped identifier that is also a simple one names the same object"""
    if name.startswith("\\") and SIMPLE_NAME.fullmatch(name[1:]):
        return name[1:]
    return name


def constant_bits(text, path):
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if any(c in "xz" for c in digits):
        raise Unreadable(f"{path}: constant {text} holds x or z")
    base = base.lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    if width:
        bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tokens = TOKEN.findall(COMMENTS.sub(" ", text))
    module = None
    position = 0
    count = len(tokens)

    def bits_of(words, ranges):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in "{},":
                index += 1
                continue
            if CONSTANT.fullmatch(word):
                bits += constant_bits(word, path)
                index += 1
                continue
            if not (word.startswith("\\") or SIMPLE_NAME.fullmatch(word)):
                raise Unreadable(f"{path}: cannot read {' '.join(words)}")
            name = plain(word)
            index += 1
            if index < len(words) and words[index] == "[":
                try:
                    high = int(words[index + 1])
                    if words[index + 2] == ":":
                        low = int(words[index + 3])
                        index += 5
                    else:
                        low = high
                        index += 3
                except (ValueError, IndexError):
                    raise Unreadable(f"{path}: cannot read the select in {' '.join(words)}")
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            elif name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    while position < count:
        start = position
        while position < count and tokens[position] not in (";", "endmodule"):
            position += 1
        words = tokens[start:position]
        if position < count and tokens[position] == "endmodule":
            if words:
                raise Unreadable(f"{path}: statement without ';' before endmodule")
            position += 1
            if module is not None and module.name == top:
                return module
            module = None
            continue
        position += 1
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(plain(words[1]))
            continue
        if module is None or module.name != top:
            continue
        if head in ("input", "output", "inout", "wire"):
            names = words[1:]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = plain(name)
                if bounds:
                    module.ranges[name] = bounds
                    high, low = bounds
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                if head == "input":
                    module.inputs += bits
                elif head == "output":
                    module.outputs += bits
                elif head == "inout":
                    raise Unreadable(f"{path}: inout port {name} is not handled")
        elif head == "assign":
            if "=" not in words:
                raise Unreadable(f"{path}: cannot read {' '.join(words)}")
            equal = words.index("=")
            left = bits_of(words[1:equal], module.ranges)
            right = bits_of(words[equal + 1:], module.ranges)
            if len(left) != len(right):
                raise Unreadable(f"{path}: widths differ in {' '.join(words)}")
            module.assigns += list(zip(left, right))
        else:
            index = 1
            if index < len(words) and words[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    if depth == 0:
                        break
                index += 1
            if index + 1 >= len(words) or words[index + 1] != "(" or words[-1] != ")":
                raise Unreadable(f"{path}: cannot read {' '.join(words[:8])}")
            name = plain(words[index])
            pins = {}
            index += 2
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise Unreadable(f"{path}: {name}: connections must be by name")
                pin = words[index + 1]
                end = index + 3
                depth = 1
                while True:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = bits_of(words[index + 3:end], module.ranges)
                index = end + 1
            module.instances.append((head, name, pins))
    raise Unreadable(f"{path}: no module {top}")


# ---------------------------------------------------------------- evaluation

class Side:
    """One netlist, evaluated bit-parallel on the shared leaf values"""

    def __init__(self, label, path, module, library, leaves):
        self.label = label
        self.path = path
        self.module = module
        self.leaves = leaves
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        self.physical = 0
        self.values = {}
        inputs = set(module.inputs)
        for net in module.inputs:
            self.drive(net, ("port", net))
        for target, source in module.assigns:
            if target in inputs:
                raise Unreadable(f"{path}: assign drives input {target}")
            self.drive(target, ("assign", source))
        for master, name, pins in module.instances:
            model = library.model(master)
            if model is None:
                if any(pins.values()):
                    raise Unreadable(f"{path}: {name}: no Liberty cell {master}")
                self.physical += 1
                continue
            unknown = set(pins) - set(model.inputs) - set(model.outputs)
            if unknown:
                raise Unreadable(f"{path}: {name}: {master} has no pin {sorted(unknown)[0]}")
            for pin, bits in pins.items():
                width = model.widths.get(pin, 1)
                if bits and len(bits) != width:
                    raise Unreadable(f"{path}: {name}.{pin} takes {width} bits, not {len(bits)}")
            instance = (model, name, pins)
            if model.kind == "flop":
                self.registers[name] = instance
            elif model.kind == "macro":
                self.macros[name] = instance
            for pin in model.outputs:
                bits = pins.get(pin, [])
                for offset, net in enumerate(bits):
                    bit = len(bits) - 1 - offset
                    if net.startswith("1'b"):
                        raise Unreadable(f"{path}: {name}.{pin} drives a constant")
                    if model.kind == "macro":
                        self.drive(net, ("macro", f"{name}/{pin}" + (f"[{bit}]" if pin in model.widths else "")))
                    else:
                        self.drive(net, (model.kind, instance, pin))

    def drive(self, net, source):
        if net in self.drivers:
            raise Unreadable(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = source

    def net(self, wanted):
        values = self.values
        if wanted in values:
            return values[wanted]
        mask = self.leaves.mask
        stack = [wanted]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net == "1'b0" or net == "1'b1":
                values[net] = mask if net == "1'b1" else 0
                stack.pop()
                continue
            source = self.drivers.get(net)
            if source is None:
                raise Unreadable(f"{self.path}: net {net} has no driver")
            kind = source[0]
            if kind == "port":
                values[net] = self.leaves.port(net)
                stack.pop()
                continue
            if kind == "macro":
                values[net] = self.leaves.value("macro " + source[1])
                stack.pop()
                continue
            if kind == "gate":
                raise Unreadable(f"{self.path}: gated clock {net} of {source[1][1]} reaches logic")
            if kind == "flop":
                model, name, pins = source[1]
                stored = self.leaves.value("register " + name)
                state = mask ^ stored if model.inverted else stored
                arguments = {model.state: state, model.state_inverse: mask ^ state}
                function = model.functions[source[2]]
                values[net] = function.evaluate(mask, *[arguments[p] for p in function.pins])
                stack.pop()
                continue
            if kind == "assign":
                needed = [source[1]]
            else:
                model, name, pins = source[1]
                function = model.functions[source[2]]
                needed = []
                for pin in function.pins:
                    if not pins.get(pin):
                        raise Unreadable(f"{self.path}: {name}.{pin} is not connected")
                    needed.append(pins[pin][0])
            missing = [n for n in needed if n not in values]
            if missing:
                if net in open_nets:
                    raise Unreadable(f"{self.path}: combinational loop through {net}")
                open_nets.add(net)
                for other in missing:
                    if other in open_nets:
                        raise Unreadable(f"{self.path}: combinational loop through {other}")
                    stack.append(other)
                continue
            open_nets.discard(net)
            if kind == "assign":
                values[net] = values[needed[0]]
            else:
                values[net] = function.evaluate(mask, *[values[n] for n in needed])
            stack.pop()
        return values[wanted]

    def clock(self, net, where):
        """Root port of a clock net and the AND of the clock gates' enables on its way"""
        enable = self.leaves.mask
        seen = set()
        while True:
            if net in seen:
                raise Unreadable(f"{self.path}: clock of {where} loops at {net}")
            seen.add(net)
            # A clock held by a tie cell never ticks, as on a spare flop
            if net in ("1'b0", "1'b1"):
                return net, 0
            source = self.drivers.get(net)
            if source is None:
                raise Unreadable(f"{self.path}: clock of {where} has no driver at {net}")
            kind = source[0]
            if kind == "port":
                return net, enable
            if kind == "assign":
                net = source[1]
                continue
            if kind == "gate":
                model, name, pins = source[1]
                gate = 0
                for pin in model.enables:
                    if not pins.get(pin):
                        raise Unreadable(f"{self.path}: clock gate {name}.{pin} is not connected")
                    gate |= self.net(pins[pin][0])
                enable &= gate
                if not pins.get(model.clock):
                    raise Unreadable(f"{self.path}: clock gate {name} has no clock")
                net = pins[model.clock][0]
                continue
            if kind == "logic" and not source[1][0].inputs:
                return f"{source[1][1]} ({source[1][0].name})", 0
            if kind == "logic" and source[1][0].buffer:
                model, name, pins = source[1]
                net = pins[model.inputs[0]][0]
                continue
            described = source[1][1] if kind in ("logic", "flop") else source[1]
            raise Unreadable(f"{self.path}: clock of {where} passes through {described}, "
                             "which is neither a buffer nor a clock gate")

    def next_state(self, name):
        """Stored value after the edge, and the clock it takes"""
        model, _, pins = self.registers[name]
        mask = self.leaves.mask
        if not pins.get(model.clock):
            raise Unreadable(f"{self.path}: {name} has no clock")
        root, enable = self.clock(pins[model.clock][0], name)
        arguments = []
        for pin in model.next_state.pins:
            if not pins.get(pin):
                raise Unreadable(f"{self.path}: {name}.{pin} is not connected")
            arguments.append(self.net(pins[pin][0]))
        taken = model.next_state.evaluate(mask, *arguments)
        if model.inverted:
            taken ^= mask
        stored = self.leaves.value("register " + name)
        return (taken & enable) | (stored & (mask ^ enable)), (root, model.falling)


class Leaves:
    """Random leaf values drawn from the leaf's name, so both sides see the same"""

    def __init__(self, vectors, seed, holds):
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.seed = seed
        self.holds = holds
        self.cache = {}
        self.used_holds = set()

    def value(self, name):
        if name not in self.cache:
            digest = hashlib.shake_256(f"{self.seed} {name}".encode()).digest((self.vectors + 7) // 8)
            self.cache[name] = int.from_bytes(digest, "little") & self.mask
        return self.cache[name]

    def port(self, net):
        for index, (pattern, level) in enumerate(self.holds):
            if pattern.fullmatch(net):
                self.used_holds.add(index)
                return self.mask if level else 0
        return self.value("port " + net)


def hold_rule(text):
    match = re.fullmatch(r"(.+)=([01])", text)
    if not match:
        raise Unreadable(f"--hold {text}: give PORT=0 or PORT=1")
    pattern = re.compile(re.escape(match.group(1)).replace(r"\*", r"[^\]]*" if "[" in match.group(1) else ".*"))
    return pattern, int(match.group(2)), text


# ---------------------------------------------------------------- comparison

def compare(args):
    started = time.time()
    library = Library(args.liberty)
    read_seconds = time.time() - started
    holds = [hold_rule(text) for text in args.hold]
    leaves = Leaves(args.vectors, args.seed, [(p, v) for p, v, _ in holds])
    golden = Side("golden", args.golden, read_netlist(args.golden, args.top), library, leaves)
    candidate = Side("candidate", args.candidate, read_netlist(args.candidate, args.top), library, leaves)
    for index, (_, _, text) in enumerate(holds):
        if not any(holds[index][0].fullmatch(net) for net in golden.module.inputs + candidate.module.inputs):
            raise Unreadable(f"--hold {text}: no input port matches")
    parsed_seconds = time.time() - started

    differences = []
    agreed = 0

    def check(kind, name, old, new):
        nonlocal agreed
        diverging = (old ^ new).bit_count()
        if diverging:
            differences.append((kind, name, diverging))
        else:
            agreed += 1

    # Registers
    only_golden = sorted(set(golden.registers) - set(candidate.registers))
    only_candidate = sorted(set(candidate.registers) - set(golden.registers))
    spares = [name for name in only_candidate if SPARE.match(name)]
    only_candidate = [name for name in only_candidate if not SPARE.match(name)]
    paired = sorted(set(golden.registers) & set(candidate.registers))
    for name in paired:
        new, new_clock = golden.next_state(name)
        old, old_clock = candidate.next_state(name)
        if new_clock != old_clock:
            differences.append(("register clock", name, args.vectors))
            continue
        check("register", name, new, old)

    # Output ports
    ports_golden, ports_candidate = set(golden.module.outputs), set(candidate.module.outputs)
    port_mismatch = sorted(ports_golden ^ ports_candidate)
    for net in golden.module.outputs:
        if net in ports_candidate:
            check("output", net, golden.net(net), candidate.net(net))

    # Macro input pins, and each macro clock's enable
    macros_only = sorted(set(golden.macros) ^ set(candidate.macros))
    for name in sorted(set(golden.macros) & set(candidate.macros)):
        new_model, _, new_pins = golden.macros[name]
        old_model, _, old_pins = candidate.macros[name]
        if new_model.name != old_model.name:
            differences.append(("macro cell", name, args.vectors))
            continue
        for pin in new_model.inputs:
            if not new_pins.get(pin) or not old_pins.get(pin):
                if new_pins.get(pin) or old_pins.get(pin):
                    differences.append(("macro pin connection", f"{name}/{pin}", args.vectors))
                continue
            if pin in new_model.clocks:
                new_root, new_enable = golden.clock(new_pins[pin][0], f"{name}/{pin}")
                old_root, old_enable = candidate.clock(old_pins[pin][0], f"{name}/{pin}")
                if new_root != old_root:
                    differences.append(("macro clock", f"{name}/{pin}", args.vectors))
                else:
                    check("macro clock enable", f"{name}/{pin}", new_enable, old_enable)
                continue
            width = len(new_pins[pin])
            for offset, (new_net, old_net) in enumerate(zip(new_pins[pin], old_pins[pin])):
                label = f"{name}/{pin}" + (f"[{width - 1 - offset}]" if pin in new_model.widths else "")
                check("macro input", label, golden.net(new_net), candidate.net(old_net))

    seconds = time.time() - started
    lines = [f"cone_diff: {args.top}, golden {args.golden}, candidate {args.candidate}",
             f"{args.vectors} random vectors, seed {args.seed}, held: "
             + (" ".join(text for _, _, text in holds) or "nothing"),
             f"golden: {len(golden.registers)} registers, {len(golden.macros)} macros, "
             f"{golden.physical} unconnected cells without a Liberty view",
             f"candidate: {len(candidate.registers)} registers, {len(candidate.macros)} macros, "
             f"{candidate.physical} unconnected cells without a Liberty view",
             ""]

    def section(title, names):
        lines.append(f"{title} ({len(names)})")
        lines.extend(f"  {name}" for name in names)
        lines.append("")

    section("registers only in the golden", only_golden)
    section("registers only in the candidate", only_candidate)
    section("spare flops, only in the candidate", spares)
    if port_mismatch:
        section("output ports in one netlist only", port_mismatch)
    if macros_only:
        section("macros in one netlist only", macros_only)
    lines.append(f"points that differ ({len(differences)})")
    width = max((len(name) for _, name, _ in differences), default=0)
    for kind, name, diverging in differences:
        lines.append(f"  {kind:<18} {name:<{width}}  {diverging} of {args.vectors} vectors")
    lines.append("")
    lines.append(f"points that agree: {agreed}")
    lines.append(f"cone_diff: {len(paired)} registers paired, {len(only_golden)} only in the golden, "
                 f"{len(only_candidate)} only in the candidate, {len(spares)} spare flops; "
                 f"{len(differences)} {'point differs' if len(differences) == 1 else 'points differ'}, "
                 f"{agreed} agree "
                 f"(Liberty {read_seconds:.1f} s, netlists {parsed_seconds - read_seconds:.1f} s, "
                 f"{seconds:.1f} s in all)")
    report = "\n".join(lines) + "\n"
    open(args.out, "w").write(report)
    print(lines[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.vectors < 1:
        parser.error("--vectors must be positive")
    try:
        compare(args)
    except Unreadable as error:
        print(f"cone_diff: {error}", file=sys.stderr)
        sys.exit(2)
    # A netlist construct that the reader does not expect ends up here
    except (ValueError, IndexError, KeyError) as error:
        print(f"cone_diff: cannot read or evaluate the input ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
