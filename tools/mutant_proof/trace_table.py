"""Prints eqcheck's trace of a difference as a table: a row for each frame
(half a clock cycle), with the golden's one-bit signals at the top and the
ports that the report names as differing, golden / mutant."""
import json
import sys

trace, report = sys.argv[1:3]
differing = [d["golden"] for d in json.load(open(report))["comparison"]["differences"]]
codes = {}
scope = []
values = {}
frames = []
for line in open(trace):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        codes.setdefault(words[3], []).append(".".join(scope + [words[4]]))
    elif words[0].startswith("#"):
        frames.append(dict(values))
    elif words[0][0] in "01xz" and len(words) == 1:
        for name in codes.get(words[0][1:], []):
            values[name] = words[0][0]
    elif words[0][0] == "b":
        for name in codes.get(words[1], []):
            values[name] = words[0][1:]
frames.append(dict(values))

names = sorted(n.split(".", 1)[1] for n in sum(codes.values(), [])
               if n.startswith("golden.") and "[" not in n and "." not in n.split(".", 1)[1]
               and n.split(".", 1)[1] not in ("clk", "$race") and not n.split(".", 1)[1].startswith("_"))
inputs = [n for n in names if n not in differing]
print("frame clk " + " ".join(inputs) + " | " + " ".join(f"{n} (golden mutant)" for n in differing))
for index, frame in enumerate(frames[1:]):
    row = [frame.get(f"golden.{n}", "?") for n in inputs]
    pairs = [f"{frame.get('golden.' + n, '?')} {frame.get('candidate.' + n, '?')}" for n in differing]
    print(index, frame.get("golden.clk", "?"), " ".join(row), "|", " | ".join(pairs))
last = frames[-1]
if all(last.get("golden." + n) == last.get("candidate." + n) for n in differing):
    print("the trace's last frame shows no difference at", ", ".join(differing))
