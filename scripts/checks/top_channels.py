#!/usr/bin/env python3
# Plain channels of the top, between the partitions and out to the die's edge
import argparse
import os
import sys

from layout_files import LayoutError, read_def, read_lef_macros

CHANNEL_MAX_UM = 12.0
PARTITIONS = ["u_channel%d" % index for index in range(6)]


def outlines(top, partition_size):
    """Each partition's box in um, west to east, from its origin, orientation and size."""
    units = float(top["units"])
    width, height = partition_size
    found = {entry["name"]: entry for entry in top["components"] if entry["master"] == "csu_channel"}
    if sorted(found) != PARTITIONS:
        raise LayoutError("partitions found are %s, want %s" % (sorted(found), PARTITIONS))
    boxes = []
    for name in PARTITIONS:
        entry = found[name]
        if entry["x"] is None:
            raise LayoutError("%s is not placed" % name)
        turned = entry["orient"] in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        x, y = entry["x"] / units, entry["y"] / units
        boxes.append((name, x, y, x + dx, y + dy))
    return sorted(boxes, key=lambda box: box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-lef", required=True)
    parser.add_argument("--channel-def", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        # The top places the abstract that it was built with. It must have
        # the routed partition's outline, or the gaps below are not real.
        abstract = read_lef_macros([args.channel_lef]).get("csu_channel", {}).get("size")
        if abstract is None:
            raise LayoutError("%s has no csu_channel with a SIZE" % args.channel_lef)
        channel = read_def(args.channel_def)
        x0, y0, x1, y1 = channel["die"]
        size = ((x1 - x0) / channel["units"], (y1 - y0) / channel["units"])
        if max(abs(a - b) for a, b in zip(abstract, size)) > 0.001:
            raise LayoutError("the top's abstract is %.3f x %.3f um (%s), the routed partition %.3f x %.3f um (%s)"
                              % (abstract + (args.channel_lef,) + size + (args.channel_def,)))
        top = read_def(args.top_def)
        boxes = outlines(top, size)
    except (LayoutError, OSError, ValueError) as error:
        lines.append("top_channels: FAIL  %s" % error)
        return finish(lines, args.report, 1)

    units = float(top["units"])
    die = [value / units for value in top["die"]]
    lines.append("top_channels: die %.3f x %.3f um, partition %.3f x %.3f um, from %s"
                 % (die[2] - die[0], die[3] - die[1], size[0], size[1], args.top_def))

    # The south side is the strip of the top's logic, which is no plain
    # channel; it is shown but not held to the limit.
    gaps = []
    west, east = boxes[0], boxes[-1]
    gaps.append(("west band", west[1] - die[0]))
    for left, right in zip(boxes, boxes[1:]):
        gaps.append(("%s to %s" % (left[0], right[0]), right[1] - left[3]))
    gaps.append(("east band", die[2] - east[3]))
    gaps.append(("north band", die[3] - max(box[4] for box in boxes)))
    one_row = len({round(box[2], 3) for box in boxes}) == 1

    failed = 0
    for name, width in gaps:
        bad = width <= 0 or width > CHANNEL_MAX_UM
        failed += bad
        lines.append("  %-26s %8.3f um%s" % (name, width, "  out of range" if bad else ""))
    lines.append("  %-26s %8.3f um (the strip, not judged)" % ("south strip", min(box[2] for box in boxes) - die[1]))
    if not one_row:
        failed += 1
        lines.append("  partitions are not in one row: y = %s" % ", ".join("%.3f" % box[2] for box in boxes))
    lines.append("top_channels: %s  every channel wider than 0 and at most %.0f um"
                 % ("FAIL" if failed else "pass", CHANNEL_MAX_UM))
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
