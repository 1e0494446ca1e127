#!/usr/bin/env python3
# The top of release 1.2 is release 1.1's: its routed DEF, layout netlist and
# synthesized netlist equal those of the rebuilt release 1.1, byte for byte.
# Sign-off's frozen check refuses a start that equals the final layout, so
# this stands in for it at the top.
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.1's build folder of the top")
parser.add_argument("--final", required=True, help="this release's build folder of the top")
parser.add_argument("--files", nargs="+", default=["final.def", "final.v", "synth.v"])
parser.add_argument("--report", required=True)
args = parser.parse_args()


def digest(path):
    if not os.path.isfile(path):
        return None
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


lines = []
failed = False
for name in args.files:
    old, new = digest(os.path.join(args.base, name)), digest(os.path.join(args.final, name))
    if old is None or new is None:
        failed = True
        lines.append(f"  {name}: missing in {args.base if old is None else args.final}")
    elif old != new:
        failed = True
        lines.append(f"  {name}: differs ({old[:16]} against {new[:16]})")
    else:
        lines.append(f"  {name}: equal, sha256 {new}")
verdict = "FAIL" if failed else "pass"
summary = f"top_unchanged: {verdict}  {len(args.files)} files of the top against release 1.1's"
with open(args.report, "w") as report:
    report.write(summary + "\n" + "\n".join(lines) + "\n")
print(summary)
print("\n".join(lines))
sys.exit(1 if failed else 0)
