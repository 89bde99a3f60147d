#!/usr/bin/env python3
"""The pins of two abstracts of one block are identical: the same pins, each
with the same layers and shapes at the same places. Used between the slice's
LEF of revision base and of revision final. Prints each difference and
'lef pins: N differences'; exits 1 on any difference or on a file without
pins. With --list, also writes the names of the pins whose shapes differ,
for the top's ECO."""
import re
import sys


def pins(path):
    found = {}
    name = None
    layer = None
    depth = 0
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.match(r"PIN\s+(\S+)", line)
            if match and name is None:
                name, layer = match.group(1), None
                found[name] = []
                continue
            if name is None:
                continue
            if re.match(r"END\s+%s\s*$" % re.escape(name), line):
                name = None
                continue
            match = re.match(r"LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                found[name].append((layer, tuple(round(float(value), 4) for value in match.groups())))
    if not found:
        sys.exit("lef pins: no pins in %s" % path)
    return {pin: sorted(shapes) for pin, shapes in found.items()}


def write_moved(path, pin, out):
    """A copy of an abstract with the first shape of one pin moved by one
    placement site (0.054 um) along x: the bad input of the check."""
    text = open(path).read()
    start = re.search(r"^\s*PIN\s+%s\s*$" % re.escape(pin), text, re.M)
    if not start:
        sys.exit("lef pins: no pin %s in %s" % (pin, path))
    rect = re.compile(r"(RECT\s+)(\S+)(\s+\S+\s+)(\S+)").search(text, start.end())
    moved = "%s%.4f%s%.4f" % (rect.group(1), float(rect.group(2)) + 0.054, rect.group(3), float(rect.group(4)) + 0.054)
    open(out, "w").write(text[:rect.start()] + moved + text[rect.end():])


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--write-moved":
        write_moved(sys.argv[2], sys.argv[3], sys.argv[4])
        return 0
    listing = None
    if len(sys.argv) == 5 and sys.argv[1] == "--list":
        listing = sys.argv[2]
        del sys.argv[1:3]
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py [--list OUT] BASE.lef FINAL.lef, or lef_pins.py --write-moved LEF PIN OUT.lef")
    base, final = pins(sys.argv[1]), pins(sys.argv[2])
    differences = 0
    for pin in sorted(set(base) | set(final)):
        if pin not in final:
            print("only in %s: %s" % (sys.argv[1], pin))
        elif pin not in base:
            print("only in %s: %s" % (sys.argv[2], pin))
        elif base[pin] != final[pin]:
            print("differs: %s %s against %s" % (pin, base[pin], final[pin]))
        else:
            continue
        differences += 1
    print("lef pins: %d pins compared, %d differences" % (len(set(base) | set(final)), differences))
    if listing is not None:
        with open(listing, "w") as handle:
            for pin in sorted(set(base) & set(final)):
                if base[pin] != final[pin]:
                    handle.write(pin + "\n")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
