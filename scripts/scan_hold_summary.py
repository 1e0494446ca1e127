#!/usr/bin/env python3
"""Summary of flow/scan_hold_report.tcl's output: how many scan inputs
keep less hold slack than a margin, and how far apart the clocks of their
launching and capturing registers arrive.

    scripts/scan_hold_summary.py REPORT [MARGIN_PS]
"""
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    margin = float(sys.argv[2]) if len(sys.argv) == 3 else 13.0
    pairs = []
    unpaired = 0
    for number, line in enumerate(open(sys.argv[1]), 1):
        fields = line.split()
        if len(fields) == 4:
            unpaired += 1
            continue
        if len(fields) != 5:
            sys.exit(f"scan_hold_summary: line {number} not understood: {line.rstrip()}")
        slack, capture, launch = (float(x) for x in fields[1:4])
        pairs.append((slack, capture - launch))
    if not pairs:
        sys.exit("scan_hold_summary: no scan input driven by a register")
    under = [p for p in pairs if p[0] < margin]
    skews = [p[1] for p in pairs]
    print(f"scan inputs driven by a register: {len(pairs)} (and {unpaired} driven otherwise)")
    print(f"hold slack under {margin:g} ps: {len(under)}, under 0 ps: {sum(1 for p in pairs if p[0] < 0)}")
    print(f"capture minus launch clock arrival, all: {min(skews):.1f} to {max(skews):.1f} ps")
    if under:
        print(f"  of those under {margin:g} ps: {min(p[1] for p in under):.1f} to {max(p[1] for p in under):.1f} ps")
    intrinsic = [p[0] + p[1] for p in pairs]
    print(f"slack with the clocks' difference taken out: least {min(intrinsic):.1f} ps, "
          f"mean {sum(intrinsic) / len(intrinsic):.1f} ps")


if __name__ == "__main__":
    main()
