#!/usr/bin/env python3
"""Splices the held nets' wiring into a DEF routed with those nets held as
special wire: each held net leaves SPECIALNETS, and its entry in NETS, which
holds its pins alone, is replaced by that of the DEF that the held stage
started from, pins and plain wire. Fails if a held net's pins changed in
between."""
import argparse
import re
import sys


def sections(lines, name):
    """Index of the section's header and end lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            end = index
            break
    if start is None or end is None:
        sys.exit("splice_def: no %s section" % name)
    return start, end


def entries(lines, start, end):
    """Net name to the list of its lines, and the names in order."""
    found = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
            found[name] = []
        if name is None:
            sys.exit("splice_def: unparsed line: %s" % line.rstrip())
        found[name].append(line)
    return found, order


def pins(entry):
    text = "".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|SHAPE|USE)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", required=True, help="names of the held nets, one a line")
    parser.add_argument("--routed", required=True, help="DEF routed with the held nets special")
    parser.add_argument("--wires", required=True, help="DEF with the held nets' plain wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.held) as handle:
        held = [line.strip() for line in handle if line.strip()]
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.wires) as handle:
        wires = handle.readlines()

    start, end = sections(wires, "NETS")
    plain, _ = entries(wires, start, end)
    special_start, special_end = sections(routed, "SPECIALNETS")
    special, special_order = entries(routed, special_start, special_end)
    start, end = sections(routed, "NETS")
    regular, regular_order = entries(routed, start, end)
    for name in held:
        if name not in special:
            sys.exit("splice_def: held net %s is not special in %s" % (name, args.routed))
        if name not in plain or name not in regular:
            sys.exit("splice_def: held net %s has no entry in NETS" % name)
        if pins(regular[name]) != pins(plain[name]):
            sys.exit("splice_def: held net %s has other pins in %s" % (name, args.routed))

    held_set = set(held)
    kept = [name for name in special_order if name not in held_set]
    out = routed[:special_start]
    out.append("SPECIALNETS %d ;\n" % len(kept))
    for name in kept:
        out.extend(special[name])
    out.extend(routed[special_end:start])
    out.append(routed[start])
    for name in regular_order:
        out.extend(plain[name] if name in held_set else regular[name])
    out.extend(routed[end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print("splice: %d held nets back as plain wire, %d special nets kept" % (len(held), len(kept)))


if __name__ == "__main__":
    main()
