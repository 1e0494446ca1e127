"""Inputs for the GDS layer comparison, a flavour swap that must pass and a moved shape that must fail."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

KIT_GDS = "platforms/asap7/gds/asap7sc7p5t_28_%s_220121a.gds"
FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source")
    parser.add_argument("outdir")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--every", type=int, default=2, help="swap every Nth reference of each master (default 2)")
    parser.add_argument("--from", dest="old", default="L", choices=["SL", "L", "R"])
    parser.add_argument("--to", dest="new", default="R", choices=["SL", "L", "R"])
    parser.add_argument("--fault", default="shape", choices=["shape", "instance"])
    parser.add_argument("--layer", default="20/0", help="layer of the moved shape (default 20/0, M2)")
    parser.add_argument("--only", choices=["swapped", "faulty"], help="write one variant only")
    args = parser.parse_args()
    if args.old == args.new:
        sys.exit("gds_variants: --from and --to are the same flavour")
    os.makedirs(args.outdir, exist_ok=True)
    if args.only != "faulty":
        swapped(args, os.path.join(args.outdir, "swapped.gds"))
    if args.only != "swapped":
        faulty(args, os.path.join(args.outdir, "faulty.gds"))


def load(args):
    layout = db.Layout()
    layout.read(args.source)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_variants: no cell {args.top} in {args.source}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_variants: {len(tops)} top cells in {args.source}; name one with --top")
        top = tops[0]
    return layout, top


def twin_of(layout, name, new, kit_cache):
    """The cell index of NAME's twin of flavour NEW, copied from the kit if the file lacks it"""
    base = FLAVOUR.match(name).group(1)
    twin = f"{base}_ASAP7_75t_{new}"
    if layout.has_cell(twin):
        return layout.cell(twin).cell_index(), False
    if new not in kit_cache:
        path = os.path.join(os.environ["FLOW_HOME"], KIT_GDS % new)
        kit = db.Layout()
        kit.read(path)
        if abs(kit.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds_variants: {path} has dbu {kit.dbu}, the input {layout.dbu}")
        kit_cache[new] = kit
    source = kit_cache[new].cell(twin)
    if source is None:
        sys.exit(f"gds_variants: no {twin} in the kit's {new} GDS")
    if source.child_instances():
        sys.exit(f"gds_variants: {twin} in the kit is not flat")
    target = layout.create_cell(twin)
    target.copy_tree(source)
    return target.cell_index(), True


def swapped(args, out):
    layout, top = load(args)
    suffix = f"_ASAP7_75t_{args.old}"
    kit_cache = {}
    twins = {}
    copied = []
    seen = Counter()
    moved = Counter()
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    for parent in cells:
        for instance in list(parent.each_inst()):
            child = layout.cell(instance.cell_index)
            if not child.name.endswith(suffix) or not FLAVOUR.match(child.name):
                continue
            seen[child.name] += 1
            if (seen[child.name] - 1) % args.every:
                continue
            if child.name not in twins:
                twins[child.name], was_copied = twin_of(layout, child.name, args.new, kit_cache)
                if was_copied:
                    copied.append(layout.cell(twins[child.name]).name)
            instance.cell_index = twins[child.name]
            moved[child.name] += 1
    if not moved:
        sys.exit(f"gds_variants: no reference to a {suffix} cell under {top.name}")
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())  # unreferenced masters stay out
    layout.write(out, options)
    print(f"gds_variants: wrote {out}: {sum(moved.values())} of {sum(seen.values())} references to "
          f"{len(moved)} {args.old} masters redirected to their {args.new} twins; "
          f"{len(copied)} twins copied in from the kit" + (": " + ", ".join(sorted(copied)) if copied else ""))


def flat_region(layout, top, layer, box):
    iterator = top.begin_shapes_rec_overlapping(layer, box)
    region = db.Region(iterator)
    region.merge()
    return region & db.Region(box)


def faulty(args, out):
    layout, top = load(args)
    if args.fault == "instance":
        for instance in top.each_inst():
            child = layout.cell(instance.cell_index)
            if FLAVOUR.match(child.name) and not instance.is_regular_array() and not child.name.startswith(("TAPCELL", "FILLER", "DECAP")):
                before = instance.trans
                instance.transform(db.Trans(1, 0))
                layout.write(out)
                print(f"gds_variants: wrote {out}: instance of {child.name} moved by 1 dbu in x, "
                      f"from {before} to {instance.trans}")
                return
        sys.exit(f"gds_variants: no placed kit cell in {top.name}")
    number, datatype = (int(v) for v in args.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        sys.exit(f"gds_variants: no layer {args.layer} in {args.source}")
    # Take the first of the top cell's own shapes whose shift by one dbu changes
    # the merged layer around it. A shift under an overlapping wire of the same
    # net would go unseen.
    tried = 0
    for shape in list(top.shapes(layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths)):
        box = shape.bbox()
        step = db.Trans(0, 1) if box.width() >= box.height() else db.Trans(1, 0)
        window = box.enlarged(db.Vector(4, 4))
        before = flat_region(layout, top, layer, window)
        original = str(shape)
        shape.transform(step)
        after = flat_region(layout, top, layer, window)
        tried += 1
        if not (before ^ after).is_empty():
            layout.write(out)
            centre = box.center().to_dtype(layout.dbu)
            print(f"gds_variants: wrote {out}: shape {original} on {args.layer} of {top.name} near "
                  f"({centre.x:.4f}, {centre.y:.4f}) um moved by 1 dbu ({step.disp}), after {tried} tried")
            return
        shape.transform(step.inverted())
    sys.exit(f"gds_variants: no shape on {args.layer} of {top.name} whose move changes the layer ({tried} tried)")


if __name__ == "__main__":
    main()
