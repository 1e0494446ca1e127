#!/usr/bin/env python3
"""A copy of a laid-out netlist with one spare flop put on a scan chain in
metal, as a metal-only change would: the spare AO22 and a spare inverter
make the multiplexer in front of its D, and its QN drives the next flop's SI.

    spare_splice.py IN.v --top MODULE --chains CHAINS.json --out OUT.v
        [--group N] [--chain C] [--fault fork|select]
"""
import argparse
import json
import re

from chains import parse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--chain", default="0")
    parser.add_argument("--fault", choices=["fork", "select"])
    args = parser.parse_args()

    text, modules = parse(args.netlist)
    instances = {instance.name: instance for instance in modules[args.top].instances}
    flops = json.load(open(args.chains))["chains"][args.chain]["flops"]
    group = f"spare_{args.group:03d}"
    for part in ("ao", "inv_a", "flop", "tie"):
        if f"{group}_{part}" not in instances:
            raise SystemExit(f"spare_splice: no {group}_{part} in {args.netlist}")

    # Neighbours in the middle of the chain
    depth = len(flops) // 2
    following = instances[flops[depth]]
    chain_net = following.pins["SI"][0]
    enable = following.pins["SE"][0]
    clock = following.pins["CLK"][0]
    functional = following.pins["D"][0]
    inverted_enable, selected, output = f"{group}_scan_en_n", f"{group}_mux", f"{group}_chain"

    # The select fault puts scan_en itself on the partner pair
    partner_select = enable if args.fault == "select" else inverted_enable
    cells = {
        "inv_a": f".A({enable}), .Y({inverted_enable})",
        "ao": f".A1({enable}), .A2({chain_net}), .B1({partner_select}), .B2({functional}), .Y({selected})",
        "flop": f".CLK({clock}), .D({selected}), .QN({output})",
    }
    for part, connections in cells.items():
        statement = re.compile(r"^(\s*\w+\s+" + f"{group}_{part}" + r"\s*\().*?(\);)", re.M | re.S)
        text, count = statement.subn(lambda m: m.group(1) + connections + m.group(2), text, count=1)
        if count != 1:
            raise SystemExit(f"spare_splice: cannot rewrite {group}_{part}")

    # The fork fault leaves the next flop on the old chain net as well
    if args.fault != "fork":
        statement = re.compile(r"^(\s*\w+\s+" + re.escape(following.name) + r"\s*\(.*?\.SI\()\s*"
                               + re.escape(chain_net) + r"\s*(\))", re.M | re.S)
        text, count = statement.subn(lambda m: m.group(1) + output + m.group(2), text, count=1)
        if count != 1:
            raise SystemExit(f"spare_splice: cannot rewrite the SI of {following.name}")

    declaration = re.compile(r"^(\s*)wire\s+" + f"{group}_low" + r"\s*;\n", re.M)
    text, count = declaration.subn(
        lambda m: m.group(0) + "".join(f"{m.group(1)}wire {net};\n" for net in (inverted_enable, selected, output)),
        text, count=1)
    if count != 1:
        raise SystemExit(f"spare_splice: no declaration of {group}_low")
    open(args.out, "w").write(text)
    print(f"spare_splice: {group}_flop between {flops[depth - 1]} and {following.name} on chain {args.chain} "
          f"(depth {depth}), AO22 {group}_ao selecting {chain_net} with {enable}"
          + (f", fault {args.fault}" if args.fault else ""))


if __name__ == "__main__":
    main()
