#!/usr/bin/env python3
# The abstract turns the wire of a pin's own net into obstruction, the pin
# shape included, so each pin is cut out of the obstruction on its layer.
import re
import sys


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    low, high = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, low, h0, high))
    if h1 < x1:
        pieces.append((h1, low, x1, high))
    return [p for p in pieces if p[2] - p[0] > 1e-9 and p[3] - p[1] > 1e-9]


def main(source, target):
    lines = open(source).read().split("\n")
    holes = {}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            holes.setdefault(layer, []).append(tuple(map(float, words[1:5])))

    output = []
    cut = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif in_obs and words and words[0] == "END":
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
        if in_obs and words and words[0] == "RECT" and layer in holes:
            pieces = [tuple(map(float, words[1:5]))]
            for hole in holes[layer]:
                if hole[0] >= max(p[2] for p in pieces) or hole[2] <= min(p[0] for p in pieces):
                    continue
                pieces = [q for p in pieces for q in subtract(p, hole)]
                if not pieces:
                    break
            if len(pieces) != 1 or pieces[0] != tuple(map(float, words[1:5])):
                cut += 1
            indent = re.match(r"\s*", line).group(0)
            output.extend("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + p) for p in pieces)
            continue
        output.append(line)
    open(target, "w").write("\n".join(output))
    print("clear_pins: %d obstruction shapes cut around %d pin shapes" % (cut, sum(len(h) for h in holes.values())))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
