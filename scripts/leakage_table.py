#!/usr/bin/env python3
# Leakage by threshold flavour and class, and setup slack by class, of each level and the chip
import argparse
import csv
import sys
from collections import defaultdict

PARTITIONS = 6
# A partition counts at the chip with its own run, not in the strip.
CLASSES = ["partition", "sram", "clock_tree", "clock_gate", "register", "hold", "logic", "spare", "tie", "physical"]
FLAVORS = ["SL", "L", "R", ""]
# Every standard cell may be swapped but the clock tree, the spares and the ties.
SWAPPABLE = {"clock_gate", "register", "hold", "logic"}
BINS = [(None, 0), (0, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 200), (200, None)]


class TableError(Exception):
    pass


def read_tsv(path, columns):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                raise TableError(f"{path}: no column {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        raise TableError(f"{path}: {error}")
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def read_level(power_path, cells_path):
    """Cells of one level: instance to (master, class, flavour, slack in ps or None, leakage in W)."""
    power = {}
    for row in read_tsv(power_path, ["instance", "cell", "leakage_w"]):
        try:
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["leakage_w"]))
        except ValueError:
            raise TableError(f"{power_path}: bad leakage '{row['leakage_w']}' of {row['instance']}")
    cells = {}
    for row in read_tsv(cells_path, ["instance", "master", "class", "flavor", "setup_slack_ps"]):
        # The layout database escapes the brackets of some names, and sign-off does not.
        name = row["instance"].replace("\\", "")
        if row["class"] not in CLASSES:
            raise TableError(f"{cells_path}: unknown class '{row['class']}' of {name}")
        if row["class"] == "partition":
            power.pop(name, None)
            continue
        if name not in power:
            raise TableError(f"{cells_path}: {name} has no power in {power_path}")
        master, leakage = power.pop(name)
        if master != row["master"]:
            raise TableError(f"{name} is {master} in {power_path} and {row['master']} in {cells_path}")
        slack = row["setup_slack_ps"]
        try:
            slack = None if slack == "INF" else float(slack)
        except ValueError:
            raise TableError(f"{cells_path}: bad slack '{slack}' of {name}")
        cells[name] = (master, row["class"], row["flavor"], slack, leakage)
    # The top's power lists its partitions, which count with their own run.
    left = [name for name, (master, _) in power.items() if master != "csu_channel"]
    if left:
        raise TableError(f"{power_path}: {len(left)} instances not in {cells_path}, {left[0]} first")
    return cells


def summarize(cells):
    by_class = defaultdict(lambda: [0, 0.0])
    by_flavor = defaultdict(lambda: [0, 0.0])
    slack_bins = defaultdict(lambda: [0] * (len(BINS) + 1))
    for master, kind, flavor, slack, leakage in cells.values():
        for key, table in ((kind, by_class), ((kind, flavor), by_flavor)):
            table[key][0] += 1
            table[key][1] += leakage
        if kind in ("physical", "sram"):
            continue
        if slack is None:
            slack_bins[kind][-1] += 1
            continue
        for index, (low, high) in enumerate(BINS):
            if (low is None or slack >= low) and (high is None or slack < high):
                slack_bins[kind][index] += 1
                break
    swappable = sum(by_class[kind][1] for kind in SWAPPABLE)
    total = sum(entry[1] for entry in by_class.values())
    return {"class": by_class, "flavor": by_flavor, "bins": slack_bins, "swappable": swappable, "total": total}


def chip(partition, top):
    """Six partitions and the strip."""
    merged = {"class": defaultdict(lambda: [0, 0.0]), "flavor": defaultdict(lambda: [0, 0.0]),
              "bins": defaultdict(lambda: [0] * (len(BINS) + 1))}
    for summary, copies in ((partition, PARTITIONS), (top, 1)):
        for table in ("class", "flavor"):
            for key, (count, leakage) in summary[table].items():
                merged[table][key][0] += copies * count
                merged[table][key][1] += copies * leakage
        for key, counts in summary["bins"].items():
            for index, count in enumerate(counts):
                merged["bins"][key][index] += copies * count
    merged["swappable"] = PARTITIONS * partition["swappable"] + top["swappable"]
    merged["total"] = PARTITIONS * partition["total"] + top["total"]
    return merged


def bin_label(low, high):
    if low is None:
        return f"<{high}"
    if high is None:
        return f">={low}"
    return f"{low}-{high}"


def write_tables(out, label, summary):
    uw = 1e6
    out.write(f"{label}: leakage {summary['total'] * uw:.1f} uW, of which the cells that may be swapped "
              f"{summary['swappable'] * uw:.1f} uW\n\n")
    out.write(f"  {'class':<11} {'cells':>8} {'uW':>9}" + "".join(f" {'n ' + f:>7} {'uW ' + f:>9}" for f in ("SL", "L", "R")) + "\n")
    for kind in CLASSES:
        count, leakage = summary["class"].get(kind, [0, 0.0])
        if not count:
            continue
        line = f"  {kind:<11} {count:>8} {leakage * uw:>9.1f}"
        for flavor in ("SL", "L", "R"):
            n, w = summary["flavor"].get((kind, flavor), [0, 0.0])
            line += f" {n:>7} {w * uw:>9.1f}"
        out.write(line + "\n")
    for flavor in ("SL", "L", "R"):
        n = sum(summary["flavor"].get((kind, flavor), [0, 0.0])[0] for kind in CLASSES if kind != "physical")
        w = sum(summary["flavor"].get((kind, flavor), [0, 0.0])[1] for kind in CLASSES)
        out.write(f"  {flavor:<3} {n:>8} cells (fill and taps aside) {w * uw:>9.1f} uW\n")
    out.write("\n  worst setup slack at SS, cells by class (ps)\n")
    out.write(f"  {'class':<11}" + "".join(f" {bin_label(*b):>8}" for b in BINS) + f" {'untimed':>8}\n")
    for kind in CLASSES:
        if kind in summary["bins"]:
            out.write(f"  {kind:<11}" + "".join(f" {count:>8}" for count in summary["bins"][kind]) + "\n")
    out.write("\n")


def critical_hold(before, after, limit=20.0):
    """Hold buffers whose setup slack fell under LIMIT ps."""
    found = []
    for name, (master, kind, flavor, slack, _) in after.items():
        if kind != "hold" or slack is None or slack >= limit:
            continue
        old = before.get(name)
        if old and (old[3] is None or old[3] >= limit):
            found.append((slack, name, old[0], master, old[3]))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", nargs=2, metavar=("POWER", "CELLS"), required=True,
                        help="the partition's power/instances.tsv from sign-off and its cell table")
    parser.add_argument("--top", nargs=2, metavar=("POWER", "CELLS"))
    parser.add_argument("--channel-before", nargs=2, metavar=("POWER", "CELLS"),
                        help="the same of the release before, for the change")
    parser.add_argument("--top-before", nargs=2, metavar=("POWER", "CELLS"))
    parser.add_argument("--target-pct", type=float, default=40.0)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        levels = {"csu_channel": read_level(*options.channel)}
        if options.top:
            levels["shendi_csu"] = read_level(*options.top)
        before = None
        if options.channel_before:
            before = {"csu_channel": read_level(*options.channel_before)}
            if options.top_before:
                before["shendi_csu"] = read_level(*options.top_before)
            if set(before) != set(levels):
                raise TableError("give the release before for the same levels")
    except TableError as error:
        sys.exit(f"leakage_table: FAIL  {error}")

    summaries = {name: summarize(cells) for name, cells in levels.items()}
    if "shendi_csu" in summaries:
        summaries["chip"] = chip(summaries["csu_channel"], summaries["shendi_csu"])
    with open(options.report, "w") as out:
        for name in summaries:
            label = {"chip": "chip (six partitions and the strip)"}.get(name, name)
            write_tables(out, label, summaries[name])
        verdict = 0
        if before:
            old = {name: summarize(cells) for name, cells in before.items()}
            if "shendi_csu" in old:
                old["chip"] = chip(old["csu_channel"], old["shendi_csu"])
            out.write("change of the cells that may be swapped\n")
            for name in summaries:
                was, now = old[name]["swappable"], summaries[name]["swappable"]
                lower = 100.0 * (1.0 - now / was)
                met = name == "chip" or lower >= options.target_pct
                verdict |= not met
                out.write(f"  {name:<12} {was * 1e6:9.1f} -> {now * 1e6:9.1f} uW, {lower:5.1f}% lower "
                          f"({'met' if met else 'MISSED'}, target {options.target_pct:.0f}%); all leakage "
                          f"{old[name]['total'] * 1e6:.1f} -> {summaries[name]['total'] * 1e6:.1f} uW\n")
            for name in levels:
                found = critical_hold(before[name], levels[name])
                out.write(f"  {name}: {len(found)} hold buffers came under 20 ps of setup slack\n")
                for slack, cell, old_master, master, old_slack in found[:20]:
                    out.write(f"    {cell} {old_master} -> {master}: {old_slack} -> {slack:.1f} ps\n")
    with open(options.report) as report:
        sys.stdout.write(report.read())
    if verdict:
        print(f"leakage_table: FAIL  a level's leakage fell by less than {options.target_pct:.0f}%")
        sys.exit(1)
    print("leakage_table: pass" + (f"  every level {options.target_pct:.0f}% lower or more" if before else ""))


if __name__ == "__main__":
    main()
