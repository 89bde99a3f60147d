#!/usr/bin/env python3
"""Compares the signal wiring of two DEF files of one block, net by net.

Nets whose pins are the same in both are split into those whose wires are
unchanged and those whose wires moved; the port nets among the moved ones
are listed by name. Nets that are new, removed or have other pins form the
changed set. With --fail-ports the script exits 1 when a port net whose pins
did not change has other wires."""
import argparse
import re
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    pins = []
    wires = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            match = re.match(r"-\s+(\S+)\s*(.*)", text)
            if match:
                name = match.group(1)
                pins = []
                wires = []
                text = match.group(2)
            if name is None:
                sys.exit("wire_changes: unparsed line in %s: %s" % (path, line.rstrip()))
            route = re.split(r"\+ ROUTED|\bNEW\b", text)
            head = route[0]
            pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            for piece in route[1:]:
                piece = piece.strip().rstrip(";").strip()
                if piece:
                    wires.append(re.sub(r"\s+", " ", piece))
            if text.endswith(";"):
                found[name] = (tuple(sorted(pins)), tuple(sorted(wires)))
                name = None
    if not found:
        sys.exit("wire_changes: no nets in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", type=int, default=20, help="names listed of each kind")
    parser.add_argument("--fail-ports", action="store_true")
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    same_pins = [name for name in start if name in final and start[name][0] == final[name][0]]
    changed = [name for name in start if name in final and start[name][0] != final[name][0]]
    new = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    moved = [name for name in same_pins if start[name][1] != final[name][1]]
    ports = [name for name in moved if any(comp == "PIN" for comp, _ in start[name][0])]
    clocks = [name for name in moved if name.startswith("clknet")]

    print("nets with the same pins: %d, wires unchanged %d, moved %d (port nets %d, clock nets %d)"
          % (len(same_pins), len(same_pins) - len(moved), len(moved), len(ports), len(clocks)))
    print("changed set: %d nets with other pins, %d new, %d removed" % (len(changed), len(new), len(removed)))
    for label, names in (("moved port nets", ports), ("moved nets", moved)):
        if names:
            shown = sorted(names)[:args.list]
            print("%s: %s%s" % (label, " ".join(shown), " ..." if len(names) > len(shown) else ""))
    if args.fail_ports and ports:
        sys.exit(1)


if __name__ == "__main__":
    main()
