"""Bad input for the threshold twin check: one pin rectangle of one macro moved by 1 nm.

    lef_pin_moved.py IN.lef OUT.lef [MACRO [PIN]]
"""
import re
import sys
from decimal import Decimal

STEP = Decimal("0.001")

source, target = sys.argv[1:3]
macro = sys.argv[3] if len(sys.argv) > 3 else "INVx1_ASAP7_75t_L"
pin = sys.argv[4] if len(sys.argv) > 4 else "A"

text = open(source).read()
block = re.search(rf"^MACRO {re.escape(macro)}\n.*?^END {re.escape(macro)}\n", text, re.M | re.S)
if not block:
    raise SystemExit(f"lef_pin_moved: no macro {macro} in {source}")
pin_block = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", block.group(0), re.M | re.S)
if not pin_block:
    raise SystemExit(f"lef_pin_moved: macro {macro} has no pin {pin}")
rectangle = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_block.group(0))
if not rectangle:
    raise SystemExit(f"lef_pin_moved: pin {pin} of {macro} has no RECT")

x1, y1, x2, y2 = (Decimal(value) for value in rectangle.groups())
moved = f"RECT {x1 + STEP} {y1} {x2 + STEP} {y2} ;"
start = block.start() + pin_block.start() + rectangle.start()
end = block.start() + pin_block.start() + rectangle.end()
open(target, "w").write(text[:start] + moved + text[end:])
print(f"lef_pin_moved: {macro} pin {pin} {rectangle.group(0)} now {moved}")
