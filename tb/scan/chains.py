#!/usr/bin/env python3
"""Scan chains of a laid-out netlist: trace from scan_in to scan_out, or a broken copy"""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def constant_bits(text):
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits, 8 if base.lower() == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def parse(path):
    text = open(path).read()
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][0] not in (";", "endmodule"):
            position += 1
        words = tokens[start:position]
        if position < len(tokens) and tokens[position][0] == ";":
            position += 1
        return words

    def expression(words, ranges):
        bits = []
        index = 0
        while index < len(words):
            word = words[index][0]
            if word in "{},":
                index += 1
                continue
            if CONSTANT.fullmatch(word):
                bits += constant_bits(word)
                index += 1
                continue
            name = word
            index += 1
            if index < len(words) and words[index][0] == "[":
                high = int(words[index + 1][0])
                if words[index + 2][0] == ":":
                    low = int(words[index + 3][0])
                    index += 5
                else:
                    low = high
                    index += 3
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            elif name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    while position < len(tokens):
        word = tokens[position][0]
        if word == "endmodule":
            position += 1
            module = None
            continue
        words = statement()
        if not words:
            continue
        head = words[0][0]
        if head == "module":
            module = Module(words[1][0])
            modules[module.name] = module
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            names = [w[0] for w in words[1:]]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                    bits = [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
                else:
                    bits = [name]
                if head == "input":
                    module.inputs.update(bits)
                elif head == "output":
                    module.outputs.update(bits)
        elif head == "assign":
            equal = [w[0] for w in words].index("=")
            left = expression(words[1:equal], module.ranges)
            right = expression(words[equal + 1:], module.ranges)
            module.assigns += list(zip(right, left))
        else:
            index = 1
            if words[index][0] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += {"(": 1, ")": -1}.get(words[index][0], 0)
                    if depth == 0:
                        break
                index += 1
            instance = Instance(head, words[index][0])
            index += 2
            while index < len(words):
                if words[index][0] != ".":
                    index += 1
                    continue
                pin = words[index + 1][0]
                start = index + 3
                end = start
                while words[end][0] != ")":
                    end += 1
                instance.pins[pin] = expression(words[start:end], module.ranges)
                if end > start:
                    instance.spans[pin] = (words[start][1], words[end - 1][2])
                else:
                    instance.spans[pin] = (words[start - 1][2], words[end][1])
                index = end + 1
            module.instances.append(instance)
    return text, modules


def kind(master, blocks):
    if master in blocks:
        return "block"
    if master.startswith(("SDFH", "SDFL")):
        return "flop"
    if master.startswith("DFF"):
        return "plain flop"
    if master.startswith("AO22"):
        return "and-or"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


def multiplexer_input(instance, enable, inverted):
    """The chain input of an AO22 that selects it with scan_en, or None.

    The scan pair holds a scan_en net and the chain input, the other pair the
    inverted scan_en and the functional next state, in either pin order.
    """
    net = {pin: (bits[0] if len(bits) == 1 else None) for pin, bits in instance.pins.items()}
    pairs = [("A1", "A2"), ("B1", "B2")]
    for scan, other in ((pairs[0], pairs[1]), (pairs[1], pairs[0])):
        if not any(net.get(pin) in inverted for pin in other):
            continue
        for select, data in ((scan[0], scan[1]), (scan[1], scan[0])):
            chain_input = net.get(data)
            if net.get(select) in enable and chain_input and chain_input not in enable | inverted:
                return chain_input
    return None


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.flops = []
        self.multiplexed = {}
        for instance in module.instances:
            role = kind(instance.master, blocks)
            if role == "flop":
                self.flops.append(instance)
                self.add(instance.pins.get("SI", []), ("flop", instance, 0))
            elif role in ("buffer", "inverter"):
                self.add(instance.pins.get("A", []), (role, instance, 0))
            elif role == "block":
                bits = instance.pins.get("scan_in", [])
                for chain, net in enumerate(reversed(bits)):
                    self.add([net], ("block", instance, chain))
        for source, target in module.assigns:
            self.add([source], ("assign", target, 0))

        # Flops without scan pins, put on a chain in metal behind an AO22 multiplexer
        enable = self.spread(["scan_en"] if "scan_en" in module.inputs else [])
        # The inverted scan_en: an inverter's output, or a spare AOI21's whose
        # B is on scan_en and whose A1 and A2 are on it or held low by a tie cell
        low = {net for instance in module.instances if instance.master.startswith("TIELO")
               for net in instance.pins.get("L", [])}
        inverting = []
        for instance in module.instances:
            pins = {pin: set(bits) for pin, bits in instance.pins.items()}
            if kind(instance.master, blocks) == "inverter" and pins.get("A", set()) & enable:
                inverting += instance.pins.get("Y", [])
            elif instance.master.startswith("AOI21") and pins.get("B", set()) & enable \
                    and all(pins.get(pin, set()) and pins[pin] <= enable | low for pin in ("A1", "A2")):
                inverting += instance.pins.get("Y", [])
        inverted = self.spread(inverting)
        for instance in module.instances:
            role = kind(instance.master, blocks)
            if role == "plain flop":
                self.add(instance.pins.get("D", []), ("data", instance, 0))
            elif role == "and-or":
                chain_input = multiplexer_input(instance, enable, inverted)
                if chain_input:
                    self.add([chain_input], ("multiplexer", instance, 0))

    # Nets that a net reaches through buffers and assigns
    def spread(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for role, item, _ in self.loads.get(net, []):
                if role == "assign":
                    stack.append(item)
                elif role == "buffer":
                    stack += item.pins.get("Y", [])
        return found

    def add(self, nets, load):
        for net in nets:
            self.loads.setdefault(net, []).append(load)

    # Chain ends that a net reaches through buffers, inverters and assigns.
    # A flop without scan pins counts only when a scan multiplexer lies on the way.
    def reach(self, net):
        ends = []
        seen = set()
        stack = [(net, 0, False)]
        while stack:
            net, inversions, multiplexed = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.module.outputs:
                ends.append(("port", net, inversions))
            for role, item, chain in self.loads.get(net, []):
                if role == "flop":
                    ends.append(("flop", item, inversions))
                elif role == "data":
                    if multiplexed:
                        ends.append(("flop", item, inversions))
                elif role == "block":
                    ends.append(("block", (item, chain), inversions))
                elif role == "assign":
                    stack.append((item, inversions, multiplexed))
                else:
                    for output in item.pins.get("Y", []):
                        stack.append((output, inversions + (role == "inverter"),
                                      multiplexed or role == "multiplexer"))
        return ends

    def walk(self, chain, block_chains):
        net = f"scan_in[{chain}]"
        order = []
        segments = []
        length = 0
        inverters = 0
        visited = set()
        multiplexed = self.multiplexed.setdefault(chain, [])
        while True:
            ends = self.reach(net)
            following = [end for end in ends if end[0] in ("flop", "block")]
            if len(following) > 1:
                return dict(length=length, inverters=inverters, flops=order, segments=segments,
                            end=f"a fan-out to {len(following)} scan inputs after {net}")
            if not following:
                # The last flop can also drive a functional output (the scan
                # output taps a register's QN): the chain's own scan output
                # is taken first when the net reaches it.
                ports = sorted((end for end in ends if end[0] == "port"),
                               key=lambda end: end[1] != f"scan_out[{chain}]")
                if ports:
                    inverters += ports[0][2]
                end = ports[0][1] if ports else f"nothing after {net}"
                return dict(length=length, inverters=inverters, flops=order, segments=segments, end=end)
            role, item, inversions = following[0]
            inverters += inversions
            if role == "flop":
                if item.name in visited:
                    return dict(length=length, inverters=inverters, flops=order, segments=segments,
                                end=f"a loop at {item.name}")
                visited.add(item.name)
                if item.master.startswith("DFF"):
                    multiplexed.append(item.name)
                order.append(item.name)
                length += 1
                net = item.pins["QN"][0] if item.pins.get("QN") else ""
            else:
                instance, inner = item
                key = f"{instance.name}/{inner}"
                if key in visited or str(inner) not in block_chains:
                    return dict(length=length, inverters=inverters, flops=order, segments=segments,
                                end=f"{instance.name} chain {inner}, which has no trace or loops")
                visited.add(key)
                part = block_chains[str(inner)]
                segments.append([instance.name, inner])
                length += part["length"]
                inverters += part["inverters"]
                outputs = list(reversed(instance.pins.get("scan_out", [])))
                net = outputs[inner] if inner < len(outputs) else ""


def chain_count(module):
    if "scan_in" not in module.ranges:
        sys.exit(f"chains: {module.name} has no scan_in bus")
    high, low = module.ranges["scan_in"]
    return abs(high - low) + 1


def trace(args):
    _, modules = parse(args.netlist)
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top} in {args.netlist}")
    module = modules[args.top]
    block_chains = {}
    blocks = set()
    if args.block_chains:
        record = json.load(open(args.block_chains))
        blocks.add(record["module"])
        block_chains = record["chains"]
    netlist = Netlist(module, blocks)

    problems = []
    chains = {}
    on_chain = {}
    for chain in range(chain_count(module)):
        result = netlist.walk(chain, block_chains)
        # each scan flop gives QN, so it inverts like an inverter
        result["invert"] = (result["length"] + result["inverters"]) % 2
        chains[str(chain)] = result
        for name in result["flops"]:
            on_chain.setdefault(name, []).append(chain)
        if result["end"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {result['end']}")
        if result["length"] == 0:
            problems.append(f"chain {chain} holds no flop")

    # Partition chains: chain K*N+J runs through partition K's chain J
    if args.partition_chains:
        width = args.partition_chains
        partitions = sum(1 for instance in module.instances if instance.master in blocks)
        for chain, result in chains.items():
            chain = int(chain)
            places = [(int(re.search(r"(\d+)$", name).group(1)) if re.search(r"\d+$", name) else -1, inner)
                      for name, inner in result["segments"]]
            wanted = [(chain // width, chain % width)] if chain < width * partitions else []
            if places != wanted:
                problems.append(f"chain {chain} runs through {result['segments'] or 'no partition'}, "
                                f"not {wanted or 'no partition'}")

    multiplexed = {name for names in netlist.multiplexed.values() for name in names}
    unstitched = [flop.name for flop in netlist.flops if flop.name not in on_chain]
    doubled = [name for name, found in on_chain.items() if len(found) > 1]
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops on no chain, e.g. {unstitched[:3]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on two chains, e.g. {doubled[:3]}")

    # Flop counts that the stitch reported
    if args.stitch_log:
        reported = dict(re.findall(r"scan stitch: chain (\d+)\b.*? holds (\d+) flops", open(args.stitch_log).read()))
        if not reported:
            problems.append(f"no chain found in {args.stitch_log}")
        # A flop behind a scan multiplexer was put on its chain later, in metal.
        for chain, count in reported.items():
            own = None
            if chain in chains:
                own = len(chains[chain]["flops"]) - len(netlist.multiplexed.get(int(chain), []))
            if own != int(count):
                problems.append(f"chain {chain}: the stitch placed {count} flops, the netlist holds {own}")

    for chain, result in chains.items():
        print(f"trace: chain {chain:>2}: {result['length']:5d} flops ({len(result['flops'])} own), "
              f"{result['inverters']} inverters, invert {result['invert']}, to {result['end']}"
              + (f", through {' '.join(f'{n}/{c}' for n, c in result['segments'])}" if result["segments"] else "")
              + (f", {len(netlist.multiplexed[int(chain)])} behind a scan multiplexer"
                 if netlist.multiplexed.get(int(chain)) else ""))
    print(f"trace: {len(netlist.flops)} scan flops in {module.name}, {len(on_chain) - len(multiplexed)} on chains"
          + (f", and {len(multiplexed)} behind a scan multiplexer" if multiplexed else ""))

    json.dump(dict(module=module.name, chains=chains, problems=problems), open(args.json, "w"), indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+chains={len(chains)}\n")
            for chain, result in chains.items():
                out.write(f"+chain_{chain}_length={result['length']}\n+chain_{chain}_invert={result['invert']}\n")
    for problem in problems:
        print(f"chains: {problem}")
    sys.exit(1 if problems else 0)


def corrupt(args):
    text, modules = parse(args.netlist)
    module = modules[args.top]
    chains = json.load(open(args.chains))["chains"]
    instances = {instance.name: instance for instance in module.instances}

    # Own scan flops of the longest chains, cut or swapped at the same depth
    scanned = {chain: [name for name in result["flops"] if "SI" in instances[name].pins]
               for chain, result in chains.items()}
    ranked = sorted(scanned, key=lambda c: -len(scanned[c]))
    first, second = ranked[0], ranked[1]
    depth = min(len(scanned[first]), len(scanned[second])) // 2
    one = instances[scanned[first][depth]]
    other = instances[scanned[second][depth]]
    edits = []
    if args.kind == "cut":
        edits.append((one.spans["SI"], "1'b0"))
        print(f"break: chain {first} cut at flop {depth}, {one.name}, whose SI is tied low")
    else:
        a, b = one.spans["SI"], other.spans["SI"]
        edits += [(a, text[b[0]:b[1]]), (b, text[a[0]:a[1]])]
        print(f"break: scan inputs of {one.name} (chain {first}) and {other.name} (chain {second}) swapped, "
              f"both flop {depth}")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(args.out, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("netlist")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--block-chains")
    tracing.add_argument("--partition-chains", type=int)
    tracing.add_argument("--stitch-log")
    tracing.add_argument("--json", required=True)
    tracing.add_argument("--plusargs")
    breaking = commands.add_parser("break")
    breaking.add_argument("netlist")
    breaking.add_argument("--top", required=True)
    breaking.add_argument("--chains", required=True)
    breaking.add_argument("--kind", choices=["cut", "swap"], required=True)
    breaking.add_argument("--out", required=True)
    args = parser.parse_args()
    trace(args) if args.command == "trace" else corrupt(args)


if __name__ == "__main__":
    main()
