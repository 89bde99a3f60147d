#!/usr/bin/env python3
"""Gives each port net of a routed ECO layout its wiring of the base layout
back, where its pins are those of the base, and lists those nets, which the
next routing holds. A port net with other pins keeps its wiring and is
listed apart."""
import argparse
import re
import sys

from splice_def import entries, pins, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--held", required=True, help="written: the port nets that take their base wiring")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.layout) as handle:
        layout = handle.readlines()
    start, end = sections(base, "NETS")
    base_nets, _ = entries(base, start, end)
    start, end = sections(layout, "NETS")
    nets, order = entries(layout, start, end)

    ports = [name for name in order if any(comp == "PIN" for comp, _ in pins(nets[name]))]
    held = [name for name in ports if name in base_nets and pins(base_nets[name]) == pins(nets[name])]
    other = [name for name in ports if name not in held]
    moved = [name for name in held if base_nets[name] != nets[name]]

    out = layout[:start + 1]
    for name in order:
        out.extend(base_nets[name] if name in held else nets[name])
    out.extend(layout[end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.held, "w") as handle:
        handle.writelines(name + "\n" for name in held)
    print("restore: %d port nets, %d with their base pins of which %d had other wires, %d with other pins%s"
          % (len(ports), len(held), len(moved), len(other), (": " + " ".join(other)) if other else ""))
    if not ports:
        sys.exit("restore: no port nets in %s" % args.layout)


if __name__ == "__main__":
    main()
