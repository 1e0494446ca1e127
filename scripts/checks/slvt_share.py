#!/usr/bin/env python3
# SLVT share of the standard cells of each level and of the whole chip
import argparse
import os
import sys

from layout_files import LayoutError, kit_lefs, read_def, read_lef_macros

LIMIT_PCT = 28.0
PARTITIONS = 6


def count(path, macros):
    """Logic cells, taps, fill and the SLVT cells among the logic of one DEF."""
    tally = {"logic": 0, "slvt": 0, "taps": 0, "slvt_taps": 0, "fill": 0, "blocks": 0}
    for entry in read_def(path)["components"]:
        master = entry["master"]
        if master not in macros:
            tally["blocks"] += 1
            continue
        kind = macros[master]["class"] or ""
        slvt = master.endswith("_SL")
        if kind == "CORE SPACER":
            tally["fill"] += 1
        elif kind == "CORE WELLTAP":
            tally["taps"] += 1
            tally["slvt_taps"] += slvt
        else:
            tally["logic"] += 1
            tally["slvt"] += slvt
    if tally["logic"] == 0:
        raise LayoutError("%s holds no standard cell" % path)
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        macros = read_lef_macros(kit_lefs())
        channel = count(args.channel_def, macros)
        top = count(args.top_def, macros)
    except (LayoutError, OSError, ValueError) as error:
        lines.append("slvt_share: FAIL  %s" % error)
        return finish(lines, args.report, 1)

    chip = {key: PARTITIONS * channel[key] + top[key] for key in channel}
    lines.append("slvt_share: SLVT over logic cells (fill and decap never count, taps only where shown)")
    lines.append("%-24s %9s %8s %8s %13s" % ("level", "logic", "SLVT", "share", "with taps"))
    failed = 0
    for name, tally in (("csu_channel (one)", channel), ("shendi_csu (own cells)", top), ("chip (6 + top)", chip)):
        share = 100.0 * tally["slvt"] / tally["logic"]
        with_taps = 100.0 * (tally["slvt"] + tally["slvt_taps"]) / (tally["logic"] + tally["taps"])
        over = share > LIMIT_PCT
        failed += over
        lines.append("%-24s %9d %8d %7.1f%% %12.1f%%%s" % (name, tally["logic"], tally["slvt"], share, with_taps,
                                                          "  over the limit" if over else ""))
    lines.append("  from %s and %s" % (args.channel_def, args.top_def))
    lines.append("slvt_share: %s  limit %.0f%% of cells at each level and over the chip"
                 % ("FAIL" if failed else "pass", LIMIT_PCT))
    return finish(lines, args.report, 1 if failed else 0)


def finish(lines, report, status):
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
    with open(report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
