"""Folds copies of clock gates back into one gate, for the equivalence check.

A clock tree may copy a clock gate so that each copy drives a few flops,
and timing repair may later rebuild the logic in front of one copy (an OR2
in one place, a NOR2 and an inverter in another). A copy (named NAME_copyN
by the tree) is folded into the gate NAME when its clock, enable and test
enable compute the same functions as that gate's. Each pin's cone is
expanded through combinational cells to registers, ports, macros and other
clock gates, and the two cones are compared by truth table over the union of
their leaves. The copy's output is then tied to the gate's output and the
copy dropped. A copy whose cones differ, or whose cones are too large to
enumerate, is left as it is.

    merge_gate_copies.py LEVEL IN.v OUT.v LIBERTY...
"""
import gzip
import re
import sys

MAX_LEAVES = 16
MAX_NODES = 4000

level, source, target = sys.argv[1:4]
liberty_files = sys.argv[4:]
if not liberty_files:
    raise SystemExit("merge_gate_copies: no Liberty file given")


# cell functions
def read_functions(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell (", cell.end())
        chunk = text[cell.end(): end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", chunk):
            continue
        outputs = {}
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk):
            head = chunk[pin_match.end(): pin_match.end() + 3000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            if direction and direction.group(1) == "output" and function:
                # the next pin's group starts a new block
                next_pin = re.search(r"\bpin\s*\(", head)
                if next_pin and next_pin.start() < function.start():
                    continue
                outputs[pin_match.group(1)] = function.group(1)
        if len(outputs) == 1:
            functions[cell.group(1)] = next(iter(outputs.items()))
    return functions


functions = {}
for path in liberty_files:
    functions.update(read_functions(path))
if not functions:
    raise SystemExit("merge_gate_copies: no combinational cell read from the Liberty files")


def parse_function(expression):
    """A Liberty function as nested tuples: ('pin', A), ('not', x), ('and', x, y), ..."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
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
            node = ("not", primary())
        elif token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"\w+", token):
            node = ("pin", token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.fullmatch(r"\w+", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    tree = expr_or()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


parsed = {}


def cell_function(cell):
    if cell not in parsed:
        output, expression = functions[cell]
        parsed[cell] = (output, parse_function(expression))
    return parsed[cell]


# netlist
text = open(source).read()
start = re.search(r"^module\s+" + level + r"\s*\(", text, flags=re.M).start()
body_end = text.index("endmodule", start)
body = text[start:body_end]

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

driver = {}
gates = {}
spans = {}
for match in instance.finditer(body):
    cell, name, ports = match.group(1), match.group(2), match.group(3)
    pins = {p: n.strip() for p, n in pin.findall(ports)}
    if cell in functions:
        output = functions[cell][0]
        if output in pins:
            driver[pins[output]] = (cell, pins)
    if cell.startswith("ICG") and {"CLK", "ENA", "SE", "GCLK"} <= pins.keys():
        gates[name] = pins
        spans[name] = match.span()


class TooLarge(Exception):
    pass


def cone(net, ties, leaves, nodes):
    """The net's function as a tree over leaf nets, with ties applied."""
    while net in ties:
        net = ties[net]
    if net in ("1'b0", "1'b1"):
        return ("const", int(net[-1]))
    nodes[0] += 1
    if nodes[0] > MAX_NODES:
        raise TooLarge
    if net not in driver:
        leaves.add(net)
        if len(leaves) > MAX_LEAVES:
            raise TooLarge
        return ("leaf", net)
    cell, pins = driver[net]
    _, tree = cell_function(cell)

    def build(node):
        kind = node[0]
        if kind == "pin":
            return cone(pins[node[1]], ties, leaves, nodes)
        if kind == "const":
            return node
        return (kind,) + tuple(build(child) for child in node[1:])

    return build(tree)


def evaluate(node, values, full):
    kind = node[0]
    if kind == "leaf":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ evaluate(node[1], values, full)
    left = evaluate(node[1], values, full)
    right = evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def same_function(net_a, net_b, ties):
    try:
        leaves = set()
        tree_a = cone(net_a, ties, leaves, [0])
        tree_b = cone(net_b, ties, leaves, [0])
    except TooLarge:
        return False
    # each leaf is one column of the truth table, as a bit mask over all rows
    names = sorted(leaves)
    rows = 1 << len(names)
    full = (1 << rows) - 1
    values = {}
    for index, name in enumerate(names):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        mask = 0
        for offset in range(0, rows, 2 * block):
            mask |= pattern << offset
        values[name] = mask
    return evaluate(tree_a, values, full) == evaluate(tree_b, values, full)


# Repeat until no gate folds, since a copy's clock may be another copy's output.
ties = {}
dropped = set()
while True:
    folded = 0
    for name in sorted(gates):
        base = re.sub(r"_copy\d+(\s*)$", r"\1", name)
        if name in dropped or base == name or base not in gates or base in dropped:
            continue
        copy, original = gates[name], gates[base]
        if all(same_function(copy[p], original[p], ties) for p in ("CLK", "ENA", "SE")):
            ties[copy["GCLK"]] = original["GCLK"]
            dropped.add(name)
            folded += 1
    if not folded:
        break

pieces = []
last = 0
for span in sorted(spans[name] for name in dropped):
    pieces.append(body[last:span[0]])
    last = span[1]
pieces.append(body[last:])
assigns = "".join(f" assign {copy} = {original} ;\n" for copy, original in ties.items())
out = text[:start] + "".join(pieces) + assigns + text[body_end:]
open(target, "w").write(out)
copies = sum(1 for name in gates if re.search(r"_copy\d+\s*$", name))
print(f"merge_gate_copies: {len(dropped)} of {copies} copies of clock gates folded "
      f"({len(gates)} gates in all); {copies - len(dropped)} left as they are")
