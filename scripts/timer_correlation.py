#!/usr/bin/env python3
"""Correlation of three timers on one routed level: the layout tool's timer
(flow/lowleak/timing_report.tcl, on sign-off's extraction), sign-off's
timing tables (timing/func/CORNER/sta.tsv) and the flat check of both
levels (flow/checks/flat_timing.tcl). Worst setup at SS and hold at FF, and
the layout tool's 20 worst endpoints of each with sign-off's slack there.
The flat check lists its worst paths only, so its column is filled where an
endpoint is among them; at the partition level the flat endpoint is the
worst over the six copies.

Fails (exit 1) on an input that it can't read, or when an endpoint of the
layout tool has no slack in sign-off's table."""
import argparse
import re
import sys


class ReadError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_tool(path):
    """worst setup, worst hold and the endpoint lists of timing_report.tcl"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    if not lines:
        raise ReadError(f"{path}: empty")
    head = re.match(r"corner (\w+): worst setup (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps", lines[0])
    if not head:
        raise ReadError(f"{path}: unreadable first line '{lines[0]}'")
    ends = {"setup": [], "hold": []}
    side = None
    for line in lines[1:]:
        section = re.match(r"20 worst (setup|hold) endpoints", line)
        if section:
            side = section.group(1)
            continue
        row = re.match(r"\s*(-?[0-9.]+) (\S+)$", line)
        if not row or side is None:
            raise ReadError(f"{path}: unreadable line '{line}'")
        ends[side].append((float(row.group(1)), clean(row.group(2))))
    if not ends["setup"] or not ends["hold"]:
        raise ReadError(f"{path}: no endpoint list")
    return {"corner": head.group(1), "setup": float(head.group(2)), "hold": float(head.group(3)), "ends": ends}


def read_signoff(path):
    """worst slack (ps) of each endpoint, by side, from sign-off's sta.tsv"""
    table = {"max": {}, "min": {}}
    worst = {}
    try:
        stream = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 6 or fields[1] not in table:
                    raise ReadError(f"{path}: unreadable slack row '{line.strip()}'")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise ReadError(f"{path}: bad slack in '{line.strip()}'")
                end = clean(fields[5])
                if end not in table[fields[1]] or slack < table[fields[1]][end]:
                    table[fields[1]][end] = slack
            elif fields[0] == "worst" and len(fields) >= 3:
                worst[fields[1]] = float(fields[2]) * 1000.0
    for side in ("max", "min"):
        if side not in worst:
            raise ReadError(f"{path}: no worst {side} row")
    return table, worst


def read_flat(path, check):
    """WNS of CHECK and the listed worst paths' endpoints from a flat check report"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    wns = None
    ends = {}
    listing = False
    for line in lines:
        verdict = re.match(r"flat_timing: (pass|FAIL)\s+(setup|hold) \w+ \w+: WNS (-?[0-9.]+) ps", line)
        if verdict:
            listing = False
            if verdict.group(2) == check:
                wns = float(verdict.group(3))
            continue
        if re.match(r"\s+worst (setup|hold) paths", line):
            listing = f"worst {check} paths" in line
            continue
        if listing:
            row = re.match(r"\s+(-?[0-9.]+)\s.*-> (\S+)$", line)
            if row:
                end = clean(row.group(2))
                slack = float(row.group(1))
                ends[end] = min(slack, ends.get(end, slack))
    if wns is None:
        raise ReadError(f"{path}: no {check} verdict")
    return wns, ends


def flat_slack(flat_ends, end, level):
    if level == "top":
        return flat_ends.get(end)
    found = [slack for name, slack in flat_ends.items() if re.fullmatch(r"u_channel\d+/" + re.escape(end), name)]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=["channel", "top"], required=True)
    parser.add_argument("--label", default="", help="what the tables are of, for their titles")
    parser.add_argument("--tool", nargs=2, metavar=("SS", "FF"), required=True, help="timing_report.tcl at SS and at FF")
    parser.add_argument("--signoff", nargs=2, metavar=("SS", "FF"), required=True, help="sign-off's sta.tsv at SS and FF")
    parser.add_argument("--flat", nargs=2, metavar=("SS", "FF"), help="the flat check's func reports at SS and FF")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        tool = {"setup": read_tool(options.tool[0]), "hold": read_tool(options.tool[1])}
        signoff = {"setup": read_signoff(options.signoff[0]), "hold": read_signoff(options.signoff[1])}
        flat = None
        if options.flat:
            flat = {"setup": read_flat(options.flat[0], "setup"), "hold": read_flat(options.flat[1], "hold")}
    except ReadError as error:
        sys.exit(f"timer_correlation: FAIL  {error}")

    out = [f"timer correlation, {options.level}{' ' + options.label if options.label else ''} (ps)", ""]
    out.append(f"  {'':<14} {'layout tool':>12} {'sign-off':>10} {'flat':>8}")
    note = "the whole flat check's worst" if options.level == "top" else "the worst partition path that the flat check lists"
    for check, side in (("setup", "max"), ("hold", "min")):
        corner = tool[check]["corner"]
        value = tool[check][check]
        flat_wns = f"{'-':>8}"
        if flat and options.level == "top":
            flat_wns = f"{flat[check][0]:8.1f}"
        elif flat:
            # the partition's worst in flat timing: its worst listed path, if any is listed
            inside = [slack for name, slack in flat[check][1].items() if re.match(r"u_channel\d+/", name)]
            flat_wns = f"{min(inside):8.1f}" if inside else f"{'-':>8}"
        out.append(f"  {check + ' ' + corner:<14} {value:12.2f} {signoff[check][1][side]:10.2f} {flat_wns}")
    out.append(f"  (flat: {note})")
    missing = 0
    for check, side in (("setup", "max"), ("hold", "min")):
        table = signoff[check][0][side]
        out += ["", f"  20 worst {check} endpoints of the layout tool at {tool[check]['corner']}",
                f"  {'tool':>8} {'sign-off':>9} {'diff':>6} {'flat':>7}  endpoint"]
        diffs = []
        for slack, end in tool[check]["ends"][check][:20]:
            other = table.get(end)
            if other is None:
                missing += 1
                out.append(f"  {slack:8.2f} {'none':>9} {'':>6} {'':>7}  {end}")
                continue
            diffs.append(other - slack)
            flat_value = flat_slack(flat[check][1], end, options.level) if flat else None
            flat_text = f"{flat_value:7.1f}" if flat_value is not None else f"{'-':>7}"
            out.append(f"  {slack:8.2f} {other:9.2f} {other - slack:6.2f} {flat_text}  {end}")
        if diffs:
            out.append(f"  sign-off less layout tool: {min(diffs):+.2f} to {max(diffs):+.2f} ps over {len(diffs)} endpoints")
    text = "\n".join(out) + "\n"
    with open(options.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    if missing:
        print(f"timer_correlation: FAIL  {missing} endpoints of the layout tool have no slack in sign-off's table")
        sys.exit(1)
    print("timer_correlation: done")


if __name__ == "__main__":
    main()
