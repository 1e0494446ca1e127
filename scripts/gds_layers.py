#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one design, for a threshold-voltage swap."""
import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as db

# SLVT and LVT implants, allowed to differ by default: 97/0 "SLVT drawing" and
# 98/0 "LVT drawing" in the kit's KLayout/asap7.lyp. The SL cells draw 97/0,
# the L cells 98/0 and the R cells neither, and every other layer of a cell is
# the same in its three flavours (the kit's cell GDS). flow/stream_gds.py with
# asap7.lyt's layer map (the Makefile's STREAM) maps only the DEF's metal, via,
# pin, label and outline layers and copies the cells' layers as they are, so
# the numbers reach final.gds unchanged. SRAMVT (110/0) is not part of the
# swap and stays compared.
IMPLANT = "97/0,98/0"

NAMES = {
    (1, 0): "well", (1, 251): "well pin", (2, 0): "fin", (3, 251): "P_SUB pin", (7, 0): "Gate",
    (8, 0): "Dummy", (10, 0): "GCut", (11, 0): "Active", (12, 0): "Nselect", (13, 0): "Pselect",
    (16, 0): "LIG", (17, 0): "LISD", (18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2",
    (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5",
    (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7", (75, 0): "V7", (80, 0): "M8",
    (85, 0): "V8", (90, 0): "M9", (95, 0): "V9", (88, 0): "SDT", (97, 0): "SLVT", (98, 0): "LVT",
    (99, 0): "SRAMDRC", (100, 0): "BOUNDARY", (101, 0): "TEXT", (110, 0): "SRAMVT", (235, 0): "DIEAREA",
    (235, 5): "Die Area",
}
for _number, _name in ((18, "V0"), (19, "M1"), (20, "M2"), (21, "V1"), (25, "V2"), (30, "M3"), (35, "V3"),
                       (40, "M4"), (45, "V4"), (50, "M5"), (55, "V5"), (60, "M6"), (65, "V6"), (70, "M7"),
                       (75, "V7"), (80, "M8"), (85, "V8"), (90, "M9"), (95, "V9"), (7, "Gate"), (16, "LIG"),
                       (17, "LISD")):
    NAMES.setdefault((_number, 251), _name + ".PIN")
    NAMES.setdefault((_number, 2), _name + ".LABEL")
    NAMES.setdefault((_number, 3), _name + " net")
    NAMES.setdefault((_number, 4), _name + " blockage")


class Failed(Exception):
    pass


def parse_layers(text):
    layers = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        try:
            number, datatype = item.split("/")
            layers.add((int(number), int(datatype)))
        except ValueError:
            raise SystemExit(f"gds_layers: bad layer '{item}' in --allow (want N/D,N/D)")
    return layers


def layer_label(key):
    name = NAMES.get(key)
    return f"{key[0]}/{key[1]}" + (f" {name}" if name else "")


def read(path, top_name, role):
    if not os.path.isfile(path):
        raise Failed(f"{role} {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failed(f"{role} {path} cannot be read: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Failed(f"{role} {path} has no cell {top_name} (its top cells: {tops})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            key = (info.layer, info.datatype)
            if key in layers:
                raise Failed(f"{role} {path} holds layer {key[0]}/{key[1]} twice")
            layers[key] = index
    if not layers:
        raise Failed(f"{role} {path}: top cell {top_name} holds no shapes")
    return layout, top, layers


def um(layout, point):
    return f"({point.x * layout.dbu:.4f}, {point.y * layout.dbu:.4f})"


def first(iterable):
    for item in iterable:
        return item
    return None


def flat_multiplicity(layout, top):
    """How often each cell under the top is placed, flat"""
    under = set(top.called_cells())
    under.add(top.cell_index())
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index in under and index in count:
            for instance in layout.cell(index).each_inst():
                count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return count


def flat_counts(layout, index, multiplicity):
    """Flat number of shapes and of labels on a layer under the top"""
    shapes = labels = 0
    for cell_index, times in multiplicity.items():
        layer_shapes = layout.cell(cell_index).shapes(index)
        if layer_shapes.is_empty():
            continue
        texts = sum(1 for _ in layer_shapes.each(db.Shapes.STexts))
        shapes += times * (layer_shapes.size() - texts)
        labels += times * texts
    return shapes, labels


def xor_by_tiles(pairs, layout_a, top_a, layout_b, top_b, threads, tile):
    """The XOR of the flattened, merged polygons of each layer pair, in tiles

    Each tile gets every shape that touches it, flat, from both files. The
    XOR is clipped to the tile, so the tiles' results together are the XOR of
    the whole layer.
    """
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number, (key, index_a, index_b) in enumerate(pairs):
        processor.input(f"a{number}", top_a.begin_shapes_rec(index_a))
        processor.input(f"b{number}", top_b.begin_shapes_rec(index_b))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.execute("gds_layers")
    return results


def describe_xor(layout, xor):
    xor.merge()
    area = xor.area() * layout.dbu ** 2
    box = first(xor.each()).bbox()
    extent = xor.bbox()
    return (f"XOR {xor.count()} polygons, {area:.6f} um2, e.g. {box.width()}x{box.height()} dbu at "
            f"{um(layout, box.center())} um; all within {um(layout, extent.p1)}-{um(layout, extent.p2)}")


def label_set(top, index):
    """The layer's labels, flat, as (string, x, y)

    A label repeated on one spot counts once, because the kit's _L cells
    repeat some pin labels that their _R and _SL twins hold once.
    """
    texts = db.Texts(top.begin_shapes_rec(index))  # flat, each label in top cell coordinates
    return {(text.string, text.x, text.y) for text in texts.each()}


def compare_labels(layout, top_a, index_a, top_b, index_b):
    labels_a = label_set(top_a, index_a)
    labels_b = label_set(top_b, index_b)
    if labels_a == labels_b:
        return None
    parts = []
    for side, only in (("BEFORE", labels_a - labels_b), ("AFTER", labels_b - labels_a)):
        if only:
            string, x, y = min(only)
            parts.append(f"{len(only)} labels in {side} only, e.g. '{string}' at {um(layout, db.Point(x, y))} um")
    return "; ".join(parts)


def empty_cell_placements(layout, top):
    """Flat placements of the cells under the top that hold no shapes at all

    The SRAM abstracts (fakeram_256x64) are streamed empty, so no layer sees them.
    """
    empty = {index for index in top.called_cells() if layout.cell(index).bbox().empty()}
    placements = Counter()
    if not empty:
        return placements
    iterator = top.begin_instances_rec()
    iterator.targets = list(empty)
    while not iterator.at_end():
        transformation = iterator.trans() * iterator.inst_trans()
        placements[(iterator.inst_cell().name, str(transformation))] += 1
        iterator.next()
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--top-after", help="top cell of AFTER if it is named otherwise")
    parser.add_argument("--allow", default=IMPLANT,
                        help=f"layers that may differ, N/D,N/D (default {IMPLANT}: SLVT and LVT implants)")
    parser.add_argument("--report", help="write the report here too")
    parser.add_argument("--threads", type=int, default=4, help="threads of the tiling processor (1 to 4, default 4)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um (default 20)")
    args = parser.parse_args()
    allowed = parse_layers(args.allow)
    threads = max(1, min(4, args.threads))
    start = time.time()
    lines = [f"gds_layers: BEFORE {args.before} (top {args.top})",
             f"gds_layers: AFTER  {args.after} (top {args.top_after or args.top})",
             "gds_layers: allowed to differ: " + (", ".join(layer_label(k) for k in sorted(allowed)) or "none")]

    def finish(passed, summary):
        lines.append(f"gds_layers: {'pass' if passed else 'FAIL'} {summary} ({time.time() - start:.1f} s)")
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        if args.report:
            with open(args.report, "w") as report:
                report.write(text)
        sys.exit(0 if passed else 1)

    try:
        compare(args, allowed, threads, start, lines, finish)
    except Failed as error:
        finish(False, str(error))
    except Exception as error:  # anything unforeseen fails too, with the last line in its place
        finish(False, f"error: {type(error).__name__}: {error}")


def compare(args, allowed, threads, start, lines, finish):
    layout_a, top_a, layers_a = read(args.before, args.top, "BEFORE")
    layout_b, top_b, layers_b = read(args.after, args.top_after or args.top, "AFTER")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        finish(False, f"database units differ: {layout_a.dbu} against {layout_b.dbu} um")
    lines.append(f"gds_layers: read in {time.time() - start:.1f} s; dbu {layout_a.dbu} um; "
                 f"{len(layers_a)} and {len(layers_b)} layers drawn under the top; {threads} threads")

    keys = sorted(set(layers_a) | set(layers_b))
    common = [(key, layers_a[key], layers_b[key]) for key in keys if key in layers_a and key in layers_b]
    begin = time.time()
    xors = xor_by_tiles(common, layout_a, top_a, layout_b, top_b, threads, args.tile)
    lines.append(f"gds_layers: XOR of {len(common)} layers in {args.tile} um tiles in {time.time() - begin:.1f} s")
    begin = time.time()
    times_a = flat_multiplicity(layout_a, top_a)
    times_b = flat_multiplicity(layout_b, top_b)
    layout_of = {"BEFORE": (layout_a, layers_a, times_a), "AFTER": (layout_b, layers_b, times_b)}
    failed = []
    differ_allowed = []
    for key in keys:
        label = layer_label(key)
        mark = " (allowed)" if key in allowed else ""
        if key not in layers_b or key not in layers_a:
            where = "BEFORE" if key in layers_a else "AFTER"
            layout, layers, times = layout_of[where]
            shapes, labels = flat_counts(layout, layers[key], times)
            lines.append(f"{label:<22} only in {where}{mark} ({shapes} shapes, {labels} labels)")
            (differ_allowed if key in allowed else failed).append(label)
            continue
        shapes_a, labels_a = flat_counts(layout_a, layers_a[key], times_a)
        shapes_b, labels_b = flat_counts(layout_b, layers_b[key], times_b)
        counts = f"{shapes_a}/{shapes_b} shapes" + (f", {labels_a}/{labels_b} labels" if labels_a or labels_b else "")
        polygons = None if xors[key].is_empty() else describe_xor(layout_a, xors[key])
        texts = compare_labels(layout_a, top_a, layers_a[key], top_b, layers_b[key]) if labels_a or labels_b else None
        if polygons is None and texts is None:
            lines.append(f"{label:<22} equal{mark} ({counts})")
            continue
        lines.append(f"{label:<22} differs{mark} ({counts})")
        for detail in (polygons, texts):
            if detail:
                lines.append(f"{'':<24}{detail}")
        (differ_allowed if key in allowed else failed).append(label)

    placed_a = empty_cell_placements(layout_a, top_a)
    placed_b = empty_cell_placements(layout_b, top_b)
    names = sorted({name for name, _ in placed_a} | {name for name, _ in placed_b})
    if names:
        counts = ", ".join(f"{name} {sum(n for (c, _), n in placed_a.items() if c == name)}/"
                           f"{sum(n for (c, _), n in placed_b.items() if c == name)}" for name in names)
        if placed_a == placed_b:
            lines.append(f"{'cells without shapes':<22} equal placements ({counts})")
        else:
            moved = first(sorted((placed_a - placed_b) + (placed_b - placed_a)))
            lines.append(f"{'cells without shapes':<22} placements differ ({counts}); e.g. {moved[0]} at {moved[1]}")
            failed.append("placements of cells without shapes")

    lines.append(f"gds_layers: labels, counts and placements in {time.time() - begin:.1f} s")
    allowed_note = f"; allowed layers that differ: {', '.join(differ_allowed)}" if differ_allowed else ""
    if failed:
        finish(False, f"{len(keys)} layers, differ: {', '.join(failed)}{allowed_note}")
    finish(True, f"{len(keys)} layers, all equal but the allowed{allowed_note}")


if __name__ == "__main__":
    main()
