#!/usr/bin/env python3
"""Where the top's placed cells come from, stage by stage.

    scripts/top_cells.py RESULTS PARTITION.lef [--regions]

RESULTS is the top's results folder (build/shendi_csu) with every stage's
DEF. Each instance gets the stage that first holds it and a kind by its
name or cell. --regions also lists the hold buffers of scan hops that
cross between clock regions, by region pair.
"""
import glob
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["1_floorplan", "2_pins", "3_taps", "4_grid", "5_scan_swap", "6_global_place",
          "7_scan_stitch", "8_place", "9_cts", "10_groute", "11_droute", "12_eco_hold",
          "13_eco", "final"]

KINDS = ["synthesized", "placer and setup buffers (rebuffer)", "rebuilt logic (remap)", "slew and load (load_slew)",
         "hold buffer", "clock tree (tree builder)", "clock trunk and delays", "port buffer (input)",
         "port buffer (output)", "tie cell (added)", "other added"]


def read_lef_pins(paths):
    """Each master's output pins"""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_def(path, with_nets=False):
    cells = {}
    nets = {}
    section = None
    name = None
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") and with_nets:
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if m:
                    cells[m.group(1)] = m.group(2)
            elif section == "nets":
                m = re.match(r"\s*-\s+(\S+)", line)
                if m:
                    name = m.group(1)
                    nets[name] = []
                stripped = line.lstrip()
                if name is not None and not stripped.startswith(("+", "NEW")):
                    nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
                if stripped.startswith("+"):
                    name = None
    if not cells:
        sys.exit(f"top_cells: no COMPONENTS in {path}")
    return cells, nets


def placed_logic(master):
    """Counts as a logic cell: not a tap, filler or partition"""
    return not (master.startswith(("TAPCELL", "FILLER")) or master == "csu_channel")


def kind_of(name, master, first_stage):
    if first_stage == "1_floorplan":
        return "synthesized"
    if master.startswith("TIE"):
        return "tie cell (added)"
    for prefix, kind in (("rebuffer", "placer and setup buffers (rebuffer)"), ("remap", "rebuilt logic (remap)"),
                         ("load_slew", "slew and load (load_slew)"), ("hold", "hold buffer"),
                         ("clkbuf_", "clock tree (tree builder)"), ("clk_", "clock trunk and delays"),
                         ("input", "port buffer (input)"), ("output", "port buffer (output)")):
        if name.startswith(prefix):
            return kind
    return "other added"


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


class Netlist:
    def __init__(self, cells, nets, outputs):
        self.cells = cells
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    # a top input port drives its net, an output port loads it
                    continue
                if pin in outputs.get(cells.get(inst, ""), ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            for inst, pin in pins:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)
                elif inst == "PIN":
                    self.loads[net].append(("PIN", pin))

    def sinks(self, inst):
        """Pins that a buffer reaches through further buffers"""
        found = []
        todo = [inst]
        seen = set()
        while todo:
            cell = todo.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = self.net_of.get((cell, "Y"))
            for load, pin in self.loads.get(net, []):
                if load != "PIN" and is_buffer(self.cells[load]):
                    todo.append(load)
                else:
                    found.append((load, pin))
        return found

    def source(self, inst):
        """Driver of a buffer's input, back through further buffers"""
        cell = inst
        for _ in range(200):
            net = self.net_of.get((cell, "A"))
            driver = self.driver.get(net)
            if driver is None:
                return ("?", "?")
            if driver[0] != "PIN" and is_buffer(self.cells[driver[0]]):
                cell = driver[0]
                continue
            return driver
        return ("?", "?")


def clock_region(netlist, inst):
    """Strip region of a register, by the trunk buffer that heads its clock tree"""
    cell, pin = inst, "CLK"
    for _ in range(60):
        driver = netlist.driver.get(netlist.net_of.get((cell, pin)))
        if driver is None or driver[0] == "PIN":
            return "port"
        cell = driver[0]
        m = re.match(r"clk_strip_(\w+?)\d*$", cell)
        if m:
            return m.group(1)
        pin = "CLK" if netlist.cells[cell].startswith("ICG") else "A"
    return "?"


def scan_hops(netlist):
    """Each scan input's hop: regions of both ends and the hold buffers between"""
    hops = []
    for inst, master in netlist.cells.items():
        if not master.startswith("SDF"):
            continue
        pads = 0
        cell, pin = inst, "SI"
        for _ in range(200):
            driver = netlist.driver.get(netlist.net_of.get((cell, pin)))
            if driver is None or driver[0] == "PIN" or not is_buffer(netlist.cells[driver[0]]):
                break
            cell, pin = driver[0], "A"
            pads += cell.startswith("hold")
        if driver is None or driver[0] == "PIN" or not netlist.cells[driver[0]].startswith("SDF"):
            continue
        hops.append((clock_region(netlist, driver[0]), clock_region(netlist, inst), pads))
    return hops


def sink_kind(netlist, inst, pin):
    if inst == "PIN":
        return "output port"
    master = netlist.cells[inst]
    if master == "csu_channel":
        return "partition pin " + re.sub(r"\[\d+\]$", "", pin)
    if master.startswith("SDF"):
        return "scan flop SI" if pin == "SI" else f"scan flop {pin}"
    if master.startswith("DFF"):
        return f"flop {pin}"
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "logic cell"


def source_kind(netlist, inst, pin):
    if inst == "PIN":
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus.startswith("adc"):
            return "ADC input port"
        return f"input port {bus}"
    if inst == "?":
        return "unknown"
    master = netlist.cells[inst]
    if master == "csu_channel":
        return "partition output"
    if master.startswith(("SDF", "DFF")):
        return "register"
    return "logic cell"


def table(title, rows, header):
    print(f"\n{title}")
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    for r in rows:
        print("  ".join(str(c).rjust(w) if isinstance(c, int) else str(c).ljust(w) for c, w in zip(r, widths)))


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 2:
        sys.exit(__doc__)
    results, partition_lef = args
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef"))) + [partition_lef]
    outputs = read_lef_pins(lefs)

    born = {}
    kinds = {}
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    logic = {}
    before = {}
    final = None
    for stage in STAGES:
        path = os.path.join(results, stage + ".def")
        if not os.path.exists(path):
            sys.exit(f"top_cells: {path} is missing")
        last = stage == "final"
        cells, nets = read_def(path, with_nets=last)
        for name, master in cells.items():
            if name not in born:
                born[name] = stage
                kinds[name] = kind_of(name, master, stage) if placed_logic(master) else None
                if kinds[name]:
                    added[stage][kinds[name]] += 1
        for name in before:
            if name not in cells and kinds.get(name):
                removed[stage][kinds[name]] += 1
        logic[stage] = sum(1 for n, m in cells.items() if placed_logic(m))
        before = cells
        if last:
            final = Netlist(cells, nets, outputs)

    # added and removed by stage
    rows = []
    for stage in STAGES:
        changes = [f"+{n} {k}" for k, n in added[stage].most_common()] + \
                  [f"-{n} {k}" for k, n in removed[stage].most_common()]
        rows.append([stage, logic[stage], "; ".join(changes) if changes else "-"])
    table("logic cells by stage (taps, fillers and partitions left out)", rows, ["stage", "cells", "change"])

    # the final layout by kind and the stage that added it
    by_kind = defaultdict(Counter)
    for name, master in final.cells.items():
        if kinds.get(name):
            by_kind[kinds[name]][born[name]] += 1
    total = sum(sum(c.values()) for c in by_kind.values())
    rows = []
    for kind in KINDS:
        if kind not in by_kind:
            continue
        count = sum(by_kind[kind].values())
        stages = ", ".join(f"{n} {s}" for s, n in sorted(by_kind[kind].items(), key=lambda i: STAGES.index(i[0])))
        rows.append([kind, count, f"{100.0 * count / total:.1f}%", stages])
    rows.append(["all logic cells", total, "100.0%", ""])
    taps = sum(1 for m in final.cells.values() if m.startswith("TAPCELL"))
    ties = sum(1 for m in final.cells.values() if m.startswith("TIE"))
    rows.append(["taps and end caps (not counted)", taps, "", "3_taps"])
    table(f"final layout by kind ({ties} tie cells in all)", rows, ["kind", "cells", "share", "added at"])

    # hold buffers: what they drive and where their paths start
    sinks = defaultdict(Counter)
    sources = defaultdict(Counter)
    for name, master in final.cells.items():
        if kinds.get(name) != "hold buffer":
            continue
        stage = born[name]
        # a chain's buffers share their end; each buffer counts once, by its first sink
        found = final.sinks(name)
        sink = sorted(sink_kind(final, i, p) for i, p in found)[0] if found else "nothing"
        sinks[sink][stage] += 1
        sources[source_kind(final, *final.source(name))][stage] += 1
    hold_stages = sorted({s for c in sinks.values() for s in c}, key=STAGES.index)
    for title, counts in (("hold buffers in the final layout by what their chain drives", sinks),
                          ("hold buffers in the final layout by where their path starts", sources)):
        rows = []
        for key, per_stage in sorted(counts.items(), key=lambda i: -sum(i[1].values())):
            rows.append([key] + [per_stage.get(s, 0) for s in hold_stages] + [sum(per_stage.values())])
        rows.append(["all"] + [sum(c.get(s, 0) for c in counts.values()) for s in hold_stages] +
                    [sum(sum(c.values()) for c in counts.values())])
        table(title, rows, ["kind"] + hold_stages + ["all"])

    # scan hops from register to register, by the clock regions of their ends
    groups = defaultdict(lambda: [0, 0, 0])
    for launch, capture, pads in scan_hops(final):
        key = "same region" if launch == capture else "across regions"
        groups[key][0] += 1
        groups[key][1] += pads > 0
        groups[key][2] += pads
    rows = [[k, v[0], v[1], v[2]] for k, v in sorted(groups.items())]
    table("scan hops between the strip's registers", rows, ["hop", "hops", "padded", "hold buffers"])
    if "--regions" in sys.argv:
        pairs = Counter()
        for launch, capture, pads in scan_hops(final):
            if launch != capture:
                pairs[(launch, capture)] += pads
        for (launch, capture), pads in pairs.most_common():
            print(f"  {launch:>12s} to {capture:<12s} {pads}")


if __name__ == "__main__":
    main()
