#!/usr/bin/env python3
"""Cells that a layout stage added, and what each one drives.

Reads the DEF written before a stage and the DEF written after it, takes
the instances that only the second holds, and for each added buffer
counts the kind of pin its output net reaches (a scan flop's SI or D, an
SRAM input, another cell). Used for the partition's cell count record.

    scripts/hold_buffers.py BEFORE.def AFTER.def
"""
import re
import sys
from collections import Counter


def components(path):
    cells = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if m:
                    cells[m.group(1)] = m.group(2)
    if not inside:
        sys.exit(f"hold_buffers: no COMPONENTS section in {path}")
    return cells


def nets(path):
    """Each net's (instance, pin) pairs, from the NETS section"""
    result = {}
    inside = False
    name = None
    with open(path) as f:
        for line in f:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            m = re.match(r"\s*-\s+(\S+)", line)
            if m:
                name = m.group(1)
                result[name] = []
            if name is not None and not line.lstrip().startswith(("+", "NEW")):
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    result[name].append((inst, pin))
    if not inside:
        sys.exit(f"hold_buffers: no NETS section in {path}")
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = components(sys.argv[1])
    after = components(sys.argv[2])
    added = {name: master for name, master in after.items() if name not in before}
    removed = {name: master for name, master in before.items() if name not in after}
    print(f"instances: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed")
    print("added by master:", ", ".join(f"{m} {n}" for m, n in Counter(added.values()).most_common()))

    driven = Counter()
    for net, pins in nets(sys.argv[2]).items():
        drivers = [inst for inst, pin in pins if inst in added and pin == "Y"]
        if not drivers:
            continue
        for inst, pin in pins:
            if inst == drivers[0]:
                continue
            if inst == "PIN":
                kind = "output port"
            else:
                master = after.get(inst, "?")
                if master.startswith("SDF"):
                    kind = f"scan flop {pin}"
                elif master.startswith("fakeram"):
                    kind = "SRAM " + re.sub(r"[\[\d\]]+$", "", pin)
                elif inst in added:
                    kind = "another added cell"
                else:
                    kind = "logic cell"
            driven[kind] += 1
    print("loads of the added cells' outputs:")
    for kind, count in driven.most_common():
        print(f"  {kind:24s} {count}")


if __name__ == "__main__":
    main()
