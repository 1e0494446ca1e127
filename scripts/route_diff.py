#!/usr/bin/env python3
"""Wiring of two routed DEFs of one block, compared net by net and layer by layer.

    route_diff.py BEFORE.def AFTER.def [--out REPORT]

Each net's regular and special wiring is read as a set of segments and vias
(layer, points, via name). A net whose set differs is listed with the
layers where segments went or came, with their wire length in microns.
Components are compared too: a cell added, removed, moved, turned or
changed in master is listed. Exit 0 when both files were read, 2 otherwise.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"route_diff: no UNITS in {path}")
    dbu = int(units.group(1))
    vias = {}
    components = {}
    nets = defaultdict(set)
    section = None
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        head = stripped.split(" ")[0] if stripped else ""
        if head in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS") and section is None:
            section = head
            continue
        if section and stripped.startswith("END " + section):
            section = None
            statement = []
            continue
        if section in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
            statement.append(stripped)
            if stripped.endswith(";"):
                whole = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    words = whole.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                    components[words[1]] = (words[2], place.groups() if place else None)
                elif section == "VIAS":
                    vias[whole.split()[1]] = whole
                else:
                    read_net(whole, nets, section)
    return dbu, components, nets


def read_net(whole, nets, section):
    words = whole.split()
    name = words[1]
    # routing starts at + ROUTED, + FIXED, + COVER or + NOSHIELD and goes on with NEW
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", whole, maxsplit=1)
    if len(body) < 2:
        return
    routing = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY|SHAPE|STYLE)\b", body[1])[0]
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        width = ""
        if section == "SPECIALNETS" and tokens[1:] and tokens[1].isdigit():
            width = tokens[1]
        points = POINT.findall(rest)
        extra = POINT.sub(" ", rest).split()
        # the via or rectangle that ends the part, and its mask
        via = " ".join(word for word in extra
                       if not re.fullmatch(r"-?\d+|[()]", word) and word not in ("RECT", "MASK", "SHAPE"))
        rect = "RECT" in extra
        last = None
        segments = []
        for x, y, _ in points:
            if last is None:
                current = (x, y)
            else:
                current = (last[0] if x == "*" else x, last[1] if y == "*" else y)
            segments.append(current)
            last = current
        nets[name].add((layer, width, tuple(segments), via, rect))


def length(item, dbu):
    _, _, points, _, rect = item
    if rect or len(points) < 2:
        return 0.0
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out")
    args = parser.parse_args()
    dbu, before_cells, before = read_def(args.before)
    _, after_cells, after = read_def(args.after)
    lines = [f"route_diff: {args.before} -> {args.after}"]

    cell_changes = []
    for name in sorted(set(before_cells) | set(after_cells)):
        if name not in after_cells:
            cell_changes.append(f"  removed {name}")
        elif name not in before_cells:
            cell_changes.append(f"  added   {name} {after_cells[name][0]}")
        elif before_cells[name] != after_cells[name]:
            cell_changes.append(f"  changed {name}: {before_cells[name]} -> {after_cells[name]}")
    lines.append(f"cells changed: {len(cell_changes)} of {len(after_cells)}")
    lines += cell_changes

    layers = defaultdict(lambda: [0, 0, 0.0, 0.0])
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        gone = old - new
        came = new - old
        touched = sorted({item[0] for item in gone | came})
        for item in gone:
            layers[item[0]][0] += 1
            layers[item[0]][2] += length(item, dbu)
            if item[3]:
                layers["via " + item[3]][0] += 1
        for item in came:
            layers[item[0]][1] += 1
            layers[item[0]][3] += length(item, dbu)
            if item[3]:
                layers["via " + item[3]][1] += 1
        changed.append((name, touched, sum(length(i, dbu) for i in old), sum(length(i, dbu) for i in new)))
    lines.append(f"nets whose wiring changed: {len(changed)}")
    for name, touched, old, new in changed:
        lines.append(f"  {name:32s} {old:8.2f} -> {new:8.2f} um  on {' '.join(touched)}")
    lines.append("layers: name, parts gone, parts come, um gone, um come; a via is also counted under its own name")
    for layer in sorted(layers):
        gone, came, um_gone, um_came = layers[layer]
        lines.append(f"  {layer:8s} {gone:6d} {came:6d} {um_gone:9.2f} {um_came:9.2f}")
    lines.append("route_diff: layers touched: " + (" ".join(sorted(layers)) or "none"))
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
