#!/usr/bin/env python3
"""Held routing of a metal-only patch, the DEF steps.

    patch_splice.py trim EDIT.def NETS.txt OUT.def TOP_LAYER
        Takes off each touched net's wiring what lands on a pin that the net
        lost (a via whose point lies on one of that pin's shapes on its own
        layer, and on none of the pins that the net keeps), and then the
        wire that led to that pin alone, as far as it stays on TOP_LAYER
        and below: a piece goes while its far end meets nothing else. A wire
        segment that ends on a lost pin stops the script.

    patch_splice.py splice TRIMMED.def ROUTED.def NETS.txt OUT.def
        Adds the wiring that the scratch session gave the patch's nets to
        TRIMMED.def: a new net takes its wiring whole, and an old net the
        wiring of its branch net NAME__branch after its own.

NETS.txt is the list that flow/channel/patch.tcl writes in held mode. Every
step prints what it changed, and fails on a net or statement it can't read.
"""
import re
import sys

BRANCH = "__branch"


def read_nets_list(path):
    nets = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "net" and len(fields) == 4:
                current = {"state": fields[2], "pins": []}
                nets[fields[1]] = current
            elif fields[0] == "pin" and current is not None and fields[1] in ("kept", "new", "gone"):
                shapes = []
                for text in fields[4:]:
                    match = re.fullmatch(r"(\w+):(-?\d+),(-?\d+),(-?\d+),(-?\d+)", text)
                    if not match:
                        sys.exit(f"patch_splice: {path}:{number}: unreadable shape {text}")
                    shapes.append((match.group(1), *map(int, match.groups()[1:])))
                current["pins"].append({"status": fields[1], "inst": fields[2], "pin": fields[3], "shapes": shapes})
            elif fields[0] == "spaced" and len(fields) == 2:
                continue
            else:
                sys.exit(f"patch_splice: {path}:{number}: unreadable line: {line}")
    if not nets:
        sys.exit(f"patch_splice: {path} lists no nets")
    return nets


def net_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"patch_splice: {path} has no NETS section")
    return start, end


def net_entries(text, start, end):
    """Each net of the NETS section: name -> (begin, end) of '- NAME ... ;'."""
    entries = {}
    for match in re.finditer(r"\n    - (\S+) ", text[start:end]):
        begin = start + match.start() + 1
        close = text.find(";\n", begin)
        if close < 0 or close > end:
            sys.exit(f"patch_splice: net {match.group(1)} has no end")
        entries[match.group(1)] = (begin, close)
    return entries


def split_entry(entry):
    """Head (pins and properties) and routing statements of one net."""
    at = entry.find("+ ROUTED ")
    if at < 0:
        return entry.rstrip(), []
    head = entry[:at].rstrip()
    statements = [part.strip() for part in re.split(r"\n\s+NEW ", entry[at + len("+ ROUTED "):])]
    return head, statements


def join_entry(head, statements):
    if not statements:
        return head + " "
    return head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " "


def inside(x, y, shape):
    _, x1, y1, x2, y2 = shape
    return x1 <= x <= x2 and y1 <= y <= y2


def landing(statement):
    """Layer and point of a via or patch statement, 'M1 ( x y ) VIA12' or
    'M2 ( x y ) RECT ( ... )'; None for a wire segment."""
    match = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) (VIA\w+|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))", statement)
    if match:
        return match.group(1), int(match.group(2)), int(match.group(3))
    if not re.fullmatch(r"\w+ \( -?\d+ -?\d+ \) \( (-?\d+|\*) (-?\d+|\*) \)( VIA\w+)?", statement):
        sys.exit(f"patch_splice: a routing statement that this script does not read: {statement}")
    return None


def segment_ends(statement):
    """Layer and end points of a wire segment statement."""
    match = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)( VIA\w+)?", statement)
    if not match:
        return None
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return match.group(1), (x1, y1), (x2, y2)


def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)\w*", name)
    if not match:
        sys.exit(f"patch_splice: a via that this script does not read: {name}")
    return f"M{match.group(1)}", f"M{match.group(2)}"


class Wire:
    """One net's routing statements as a graph of layer points."""

    def __init__(self, statements):
        self.items = []
        for statement in statements:
            point = landing(statement)
            if point:
                layer, x, y = point
                via = statement.split(") ", 1)[1]
                if via.startswith("RECT"):
                    self.items.append(("patch", layer, (x, y), None, statement))
                else:
                    bottom, top = via_layers(via)
                    if bottom != layer:
                        sys.exit(f"patch_splice: a via off its own layer: {statement}")
                    self.items.append(("via", bottom, (x, y), top, statement))
            else:
                layer, start, end = segment_ends(statement)
                via = statement.rsplit(") ", 1)[1] if statement.endswith(tuple("0123456789")) else ""
                self.items.append(("segment", layer, start, end, statement))
                if re.search(r"\) VIA\w+$", statement):
                    sys.exit(f"patch_splice: a segment that ends in a via, which this script does not read: {statement}")

    def degree(self, layer, point, removed):
        count = 0
        for number, (kind, item_layer, a, b, _) in enumerate(self.items):
            if number in removed or kind == "patch":
                continue
            if kind == "via":
                if point == a and layer in (item_layer, b):
                    count += 1
            elif item_layer == layer:
                if point in (a, b):
                    count += 1
                elif on_segment(point, a, b):
                    count += 2
        return count

    def touching(self, layer, point, removed):
        for number, (kind, item_layer, a, b, _) in enumerate(self.items):
            if number in removed or kind == "patch":
                continue
            if kind == "via" and point == a and layer in (item_layer, b):
                return number
            if kind == "segment" and item_layer == layer and point in (a, b):
                return number
        return None


def on_segment(point, a, b):
    (x, y), (x1, y1), (x2, y2) = point, a, b
    return (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)) or (y1 == y2 == y and min(x1, x2) < x < max(x1, x2))


def trim(edit_path, nets_path, out_path, top_layer):
    """Takes off each lost pin's landing and the wire that led only to it,
    on the layers up to top_layer."""
    highest = int(top_layer[1:])
    nets = read_nets_list(nets_path)
    text = open(edit_path).read()
    start, end = net_section(text, edit_path)
    entries = net_entries(text, start, end)
    pieces = []
    last = 0
    removed_count = 0
    for name in sorted(nets, key=lambda n: entries.get(n, (0, 0))[0]):
        net = nets[name]
        gone = [shape for pin in net["pins"] if pin["status"] == "gone" for shape in pin["shapes"]]
        if not gone:
            continue
        if name not in entries:
            if net["state"] == "removed":
                continue
            sys.exit(f"patch_splice: {name} is not in {edit_path}")
        kept = [shape for pin in net["pins"] if pin["status"] != "gone" for shape in pin["shapes"]]
        begin, close = entries[name]
        head, statements = split_entry(text[begin:close])
        wire = Wire(statements)
        removed = set()
        loose = []
        for number, (kind, layer, point, top, statement) in enumerate(wire.items):
            if kind == "via":
                on_gone = any(shape[0] == layer and inside(*point, shape) for shape in gone)
                on_kept = any(shape[0] == layer and inside(*point, shape) for shape in kept)
                if on_gone and not on_kept:
                    removed.add(number)
                    loose.append((top, point))
            elif kind == "segment":
                for x, y in (point, top):
                    if any(shape[0] == layer and inside(x, y, shape) for shape in gone):
                        sys.exit(f"patch_splice: {name}: a wire ends on a lost pin: {statement}")
        # follow each loose end while nothing else meets it
        while loose:
            layer, point = loose.pop()
            if int(layer[1:]) > highest or wire.degree(layer, point, removed) != 1:
                continue
            if any(shape[0] == layer and inside(*point, shape) for shape in kept):
                continue
            number = wire.touching(layer, point, removed)
            kind, item_layer, a, b, _ = wire.items[number]
            if kind == "via":
                other = b if layer == item_layer else item_layer
                if int(other[1:]) > highest:
                    continue
                removed.add(number)
                loose.append((other, a))
            else:
                removed.add(number)
                loose.append((item_layer, b if point == a else a))
        # patches at points that no wire reaches any more
        for number, (kind, layer, point, _, _) in enumerate(wire.items):
            if kind == "patch" and wire.degree(layer, point, removed) == 0:
                removed.add(number)
        for number in sorted(removed):
            print(f"trim: {name}: {wire.items[number][4]}")
        removed_count += len(removed)
        pieces.append(text[last:begin])
        pieces.append(join_entry(head, [item[4] for number, item in enumerate(wire.items) if number not in removed]))
        last = close
    pieces.append(text[last:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print(f"trim: {removed_count} statements taken off the wires of lost pins")


def splice(trimmed_path, routed_path, nets_path, out_path):
    nets = read_nets_list(nets_path)
    routed = open(routed_path).read()
    r_start, r_end = net_section(routed, routed_path)
    r_entries = net_entries(routed, r_start, r_end)
    wiring = {}
    for name, (begin, close) in r_entries.items():
        target = name[: -len(BRANCH)] if name.endswith(BRANCH) else name
        if target not in nets:
            continue
        _, statements = split_entry(routed[begin:close])
        if statements:
            wiring.setdefault(target, []).extend(statements)
    text = open(trimmed_path).read()
    start, end = net_section(text, trimmed_path)
    entries = net_entries(text, start, end)
    pieces = []
    last = 0
    for name in sorted(wiring, key=lambda n: entries[n][0] if n in entries else -1):
        if name not in entries:
            sys.exit(f"patch_splice: routed net {name} is not in {trimmed_path}")
        begin, close = entries[name]
        head, statements = split_entry(text[begin:close])
        print(f"splice: {name}: {len(wiring[name])} statements added to {len(statements)}")
        pieces.append(text[last:begin])
        pieces.append(join_entry(head, statements + wiring[name]))
        last = close
    pieces.append(text[last:])
    missing = [name for name, net in nets.items()
               if any(pin["status"] == "new" for pin in net["pins"]) and name not in wiring]
    if missing:
        sys.exit(f"patch_splice: nets with new pins but no wiring from {routed_path}: {' '.join(missing)}")
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))


def main(argv):
    if len(argv) == 6 and argv[1] == "trim":
        trim(*argv[2:])
    elif len(argv) == 6 and argv[1] == "splice":
        splice(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
