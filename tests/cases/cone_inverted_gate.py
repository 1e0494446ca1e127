"""Bad input for the next-state comparison: the gate that drives one
register's D computes the complement, by a change of its master.

    cone_inverted_gate.py IN.v OUT.v
"""
import re
import sys

COMPLEMENT = {"AND2x2": "NAND2x1", "OR2x2": "NOR2x1", "BUFx2": "INVx1"}

source, target = sys.argv[1:]
text = open(source).read()
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

cells = [(m, dict((p, n.strip()) for p, n in connection.findall(m.group(3)))) for m in cell.finditer(text)]
drivers = {pins["Y"]: m for m, pins in cells if "Y" in pins}
for flop, pins in cells:
    if not flop.group(1).startswith(("SDFH", "DFFH")) or pins.get("D") not in drivers:
        continue
    gate = drivers[pins["D"]]
    master = gate.group(1)
    kind, corner = master.split("_", 1)
    if kind in COMPLEMENT:
        break
else:
    raise SystemExit("cone_inverted_gate: no register D driven by " + ", ".join(COMPLEMENT) + " in " + source)

inverted = f"{COMPLEMENT[kind]}_{corner}"
text = text[:gate.start(1)] + inverted + text[gate.end(1):]
open(target, "w").write(text)
print(f"cone_inverted_gate: {gate.group(2)} ({master}) now {inverted}, "
      f"so register {flop.group(2)} takes the complement of its D")
