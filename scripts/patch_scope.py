#!/usr/bin/env python3
"""A patch plan's list of altered next states, held against the comparison of two netlists.

    patch_scope.py CONE_DIFF PLAN

CONE_DIFF is the output of scripts/cone_diff.py (new RTL's netlist against
the routed netlist that the patch starts from). PLAN holds lines
'patch_changes KIND {PATTERN ...}', KIND being new (a register only in the
new netlist), register or output, with * as the only wildcard. Every point
that differs must match a pattern of its kind, every pattern must match a
point, and no register may be found only in the old netlist. Exit 0 then,
1 on a mismatch, 2 on input that can't be read.
"""
import re
import sys


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_diff(path):
    text = open(path).read()
    if not re.search(r"^cone_diff: .* points differ", text, re.M):
        sys.exit(f"patch_scope: {path} has no summary line; the comparison did not finish")
    found = {"new": set(), "old": set(), "register": set(), "output": set(), "macro": set()}
    section = None
    for line in text.splitlines():
        if line.startswith("registers only in the golden"):
            section = "new"
        elif line.startswith("registers only in the candidate"):
            section = "old"
        elif line.startswith("spare flops"):
            section = None
        elif line.startswith("points that differ"):
            section = "points"
        elif not line.startswith("  "):
            section = None if line.strip() == "" or not line.startswith(" ") else section
        elif section in ("new", "old"):
            found[section].add(line.split()[0].lstrip("\\"))
        elif section == "points":
            words = line.split()
            kind = words[0]
            if kind not in found:
                sys.exit(f"patch_scope: unknown kind of point in '{line.strip()}'")
            found[kind].add(words[1].lstrip("\\"))
    return found


def read_plan(path):
    declared = []
    for line in open(path):
        match = re.match(r"\s*patch_changes\s+(\w+)\s+\{(.*)\}\s*$", line)
        if match:
            for pattern in match.group(2).split():
                declared.append((match.group(1), pattern.lstrip("\\")))
    if not declared:
        sys.exit(f"patch_scope: {path} declares no patch_changes")
    return declared


def main():
    diff_file, plan_file = sys.argv[1:3]
    found = read_diff(diff_file)
    declared = read_plan(plan_file)
    problems = []
    for name in sorted(found["old"]):
        problems.append(f"register {name} is only in the old netlist")
    for kind in ("new", "register", "output", "macro"):
        for name in sorted(found[kind]):
            if not any(k == kind and matches(name, p) for k, p in declared):
                problems.append(f"{kind} {name} differs and the plan does not name it")
    for kind, pattern in declared:
        if kind not in found:
            problems.append(f"the plan names an unknown kind {kind}")
        elif not any(matches(name, pattern) for name in found[kind]):
            problems.append(f"the plan names {kind} {pattern}, which does not differ")
    counts = ", ".join(f"{len(found[k])} {k}" for k in ("new", "register", "output", "macro"))
    if problems:
        for problem in problems:
            print(f"patch scope: FAIL  {problem}")
        sys.exit(1)
    print(f"patch scope: pass  the points that differ ({counts}) are those that {plan_file} names")


if __name__ == "__main__":
    main()
