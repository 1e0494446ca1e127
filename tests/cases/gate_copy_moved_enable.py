"""Bad input for the equivalence of a layout netlist: one copy of a clock
gate takes its enable from another gate's enable net.

    gate_copy_moved_enable.py IN.v OUT.v
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
gate = re.compile(r"(ICG\w+\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S)
enable = re.compile(r"\.ENA\(\s*([^()\s]+)\s*\)")

gates = [(m, enable.search(m.group(3))) for m in gate.finditer(text)]
copies = [(m, e) for m, e in gates if e and re.search(r"_copy\d+$", m.group(2))]
if not copies:
    raise SystemExit("gate_copy_moved_enable: no copy of a clock gate in " + source)
copy, copy_enable = copies[0]
others = [e.group(1) for m, e in gates
          if e and not re.search(r"_copy\d+$", m.group(2)) and e.group(1) != copy_enable.group(1)]
if not others:
    raise SystemExit("gate_copy_moved_enable: no other enable net in " + source)

ports = copy.group(3)
ports = ports[:copy_enable.start(1)] + others[0] + ports[copy_enable.end(1):]
text = text[:copy.start(3)] + ports + text[copy.end(3):]
open(target, "w").write(text)
print(f"gate_copy_moved_enable: {copy.group(2)} takes its enable from {others[0]}, "
      f"not {copy_enable.group(1)}")
