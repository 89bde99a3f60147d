#!/usr/bin/env python3
"""The exceptions of the ECO to what sign-off's frozen check keeps: the base
cells that the new netlist no longer uses (removed), the cells that the new
netlist adds to the clock tree (its registers, clock gates and the tree
buffers below the new gates), and the base registers that the ECO's repair
moved to a clock buffer of their own. Reads the start and final DEF of the ECO and
writes the except list of signoff/media_slice_final.toml between its marker
lines, or with --check fails if the committed list differs."""
import argparse
import re
import sys

BEGIN = "# begin of the list written by eco/slice/frozen_except.py"
END = "# end of the list written by eco/slice/frozen_except.py"


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match:
                cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit("frozen_except: no components in %s" % path)
    return cells


def clock_nets(path, registers):
    """The net on the clock pin of each of the given registers."""
    found = {}
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if pin == "CLK" and comp in registers:
                    found[comp] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in start if name not in final and not start[name].startswith("FILLER"))
    tree = sorted(name for name, master in final.items() if name not in start and
                  (re.match(r"(SDFH|ICG)", master) or name.startswith("clkbuf_")))
    registers = {name for name, master in start.items() if master.startswith("SDFH") and name in final}
    before, after = clock_nets(args.start, registers), clock_nets(args.final, registers)
    moved = sorted(name for name in registers if before.get(name) != after.get(name))
    names = [name.replace("\\", "") for name in removed + tree + moved]
    lines = [BEGIN, "except = ["]
    lines += ['  "%s",' % name for name in names]
    lines += ["]", END]
    text = open(args.toml).read()
    if BEGIN not in text or END not in text:
        sys.exit("frozen_except: no marker lines in %s" % args.toml)
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    new = head + "\n".join(lines) + tail
    print("frozen_except: %d removed base cells, %d new cells on the clock tree, %d base registers on another clock net"
          % (len(removed), len(tree), len(moved)))
    if args.check:
        if new != text:
            sys.exit("frozen_except: the list in %s is not the one that the ECO gives; make final-slice-frozen-except writes it" % args.toml)
        return
    with open(args.toml, "w") as handle:
        handle.write(new)


if __name__ == "__main__":
    main()
