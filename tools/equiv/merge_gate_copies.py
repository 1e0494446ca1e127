"""Folds copies of clock gates back into one gate, for the equivalence check.

A clock tree may copy a clock gate so that each copy drives a few flops.
A copy (named NAME_copyN by the tree) whose clock, enable and test enable
reach the same nets as another gate's through buffers and inverters alone,
with the same parity, computes the same gated clock, so its output is tied
to that gate's output and the copy is dropped. Gates whose inputs differ by
any other logic are left as they are.

    merge_gate_copies.py LEVEL IN.v OUT.v
"""
import re
import sys

level, source, target = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+" + level + r"\s*\(", text, flags=re.M).start()
body_end = text.index("endmodule", start)
body = text[start:body_end]

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

buffers = {}
inverters = {}
gates = []
for match in instance.finditer(body):
    cell, name, ports = match.group(1), match.group(2), match.group(3)
    pins = {p: n.strip() for p, n in pin.findall(ports)}
    if cell.startswith("BUF") and "A" in pins and "Y" in pins:
        buffers[pins["Y"]] = pins["A"]
    elif cell.startswith("INV") and "A" in pins and "Y" in pins:
        inverters[pins["Y"]] = pins["A"]
    elif cell.startswith("ICG") and {"CLK", "ENA", "SE", "GCLK"} <= pins.keys():
        gates.append((name, pins, match.span()))


def root(net, ties):
    """The net reached through ties, buffers and inverters, and the parity."""
    parity = 0
    for _ in range(400):
        if net in ties:
            net = ties[net]
        elif net in buffers:
            net = buffers[net]
        elif net in inverters:
            net = inverters[net]
            parity ^= 1
        else:
            return net, parity
    raise SystemExit(f"merge_gate_copies: buffer loop at {net}")


# Repeat until no gate folds, since a copy's clock may be another copy's output.
ties = {}
dropped = {}
while True:
    kept = {}
    folded = 0
    for name, pins, span in sorted(gates, key=lambda g: ("_copy" in g[0], g[0])):
        if name in dropped:
            continue
        key = tuple(root(pins[p], ties) for p in ("CLK", "ENA", "SE"))
        if key in kept and "_copy" in name:
            ties[pins["GCLK"]] = kept[key]
            dropped[name] = span
            folded += 1
        elif key not in kept:
            kept[key] = pins["GCLK"]
    if not folded:
        break

pieces = []
last = 0
for span in sorted(dropped.values()):
    pieces.append(body[last:span[0]])
    last = span[1]
pieces.append(body[last:])
assigns = "".join(f" assign {copy} = {orig} ;\n" for copy, orig in ties.items())
out = text[:start] + "".join(pieces) + assigns + text[body_end:]
open(target, "w").write(out)
print(f"merge_gate_copies: {len(dropped)} of {len(gates)} clock gates folded into copies they repeat")
