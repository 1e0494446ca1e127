#!/usr/bin/env python3
# Static IR drop of the partition and the top added up, from their sign-off reports
import argparse
import json
import os
import sys

TOTAL_PCT = 3.0
SHARES_PCT = {"csu_channel": 0.5, "shendi_csu": 2.5}


class ReportError(Exception):
    pass


def drop(path, level, suffix=""):
    """The ir check's drop in percent of the supply, from the sign-off report
    of LEVEL's configuration LEVEL + SUFFIX."""
    if not os.path.isfile(path):
        raise ReportError("no sign-off report %s" % path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise ReportError("%s is not JSON: %s" % (path, error))
    if report.get("name") != level + suffix:
        raise ReportError("%s is the report of %r, not %s" % (path, report.get("name"), level + suffix))
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not check:
        raise ReportError("%s has no ir check; it was not run" % path)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ReportError("%s gives no ir_drop_pct" % path)
    return float(figure), check.get("status", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--suffix", default="",
                        help="the configurations' names after the level's, such as _lowleak for release 1.3")
    args = parser.parse_args()

    lines = []
    try:
        figures = {"csu_channel": drop(args.channel_report, "csu_channel", args.suffix),
                   "shendi_csu": drop(args.top_report, "shendi_csu", args.suffix)}
    except ReportError as error:
        lines.append("ir_drop_sum: FAIL  %s" % error)
        return finish(lines, args.report, 1)

    failed = 0
    for level, path in (("csu_channel", args.channel_report), ("shendi_csu", args.top_report)):
        value, status = figures[level]
        over = value > SHARES_PCT[level]
        failed += over
        lines.append("  %-12s %6.3f%%  share %.1f%%%s  (sign-off ir: %s, %s)"
                     % (level, value, SHARES_PCT[level], "  over its share" if over else "", status, path))
    total = sum(value for value, status in figures.values())
    failed += total > TOTAL_PCT
    lines.append("ir_drop_sum: %s  %.3f%% of the supply for both levels, limit %.1f%%"
                 % ("FAIL" if failed else "pass", total, TOTAL_PCT))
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
