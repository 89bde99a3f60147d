#!/usr/bin/env python3
"""Counts the hold buffers and scan delay cells of a DEF by the pin at the end
of their string: scan input, data input, SRAM pin, slice pin by edge, port
or other."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    masters = {}
    loads = defaultdict(list)
    drivers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if net is not None:
                        loads[net].append((inst, pin))
    return masters, loads


OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--prefix", action="append", default=None,
                        help="instance name prefixes of inserted hold cells")
    args = parser.parse_args()
    prefixes = tuple(args.prefix or ["hold", "scan_delay"])
    for path in args.defs:
        masters, nets = read_def(path)
        output_net = {}
        net_loads = {}
        for net, pins in nets.items():
            net_loads[net] = [(inst, pin) for inst, pin in pins if pin not in OUTPUTS]
            for inst, pin in pins:
                if pin in OUTPUTS:
                    output_net[inst] = net
        held = [inst for inst in masters
                if inst.split("\\")[0].split(".")[-1].startswith(prefixes) or inst.startswith(prefixes)]
        if not held:
            sys.exit(f"{path}: no hold cells found")
        held_set = set(held)

        def ends(inst, depth=0):
            found = []
            for load, pin in net_loads.get(output_net.get(inst, ""), []):
                if load in held_set and depth < 64:
                    found += ends(load, depth + 1)
                else:
                    found.append((load, pin))
            return found

        kinds = Counter()
        cells = Counter()
        for inst in held:
            cells[masters[inst].split("_ASAP7")[0]] += 1
            targets = ends(inst)
            if not targets:
                kinds["no load"] += 1
                continue
            load, pin = targets[0]
            master = masters.get(load, "")
            if load == "PIN":
                kinds["port"] += 1
            elif master.startswith("SDF") and pin == "SI":
                kinds["scan input"] += 1
            elif master.startswith(("SDF", "DFF")) and pin == "D":
                kinds["data input"] += 1
            elif master.startswith("fakeram"):
                kinds["SRAM pin"] += 1
            elif master.startswith("media_slice"):
                group = "media" if pin.startswith("media") or pin == "scan_in[1]" else "spine"
                kinds[f"slice {group} pin"] += 1
            else:
                kinds["other"] += 1
        print(f"{path}: {len(held)} hold cells, {len(masters)} components")
        for kind, count in kinds.most_common():
            print(f"  drives {kind}: {count}")
        print("  cells: " + ", ".join(f"{name} {count}" for name, count in cells.most_common()))


if __name__ == "__main__":
    main()
