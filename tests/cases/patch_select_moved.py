"""Bad input for the patched partition's equivalence check: the gate of the
code register's idle select takes the park register's complement where it
should take cycle_count[14].

    patch_select_moved.py IN.v OUT.v
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
gate = re.compile(r"(\w+\s+\S+\s*\((?:(?!;).)*\.Y\(park_play\)(?:(?!;).)*\);)", re.S)
found = gate.findall(text)
if len(found) != 1:
    raise SystemExit(f"patch_select_moved: {len(found)} gates drive park_play in {source}, not one")
moved = found[0].replace("(park_retrace)", "(park_n)")
if moved == found[0]:
    raise SystemExit("patch_select_moved: the gate of park_play takes no park_retrace")
open(target, "w").write(text.replace(found[0], moved))
print("patch_select_moved: park_play now takes park_n in place of park_retrace")
