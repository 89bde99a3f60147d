#!/usr/bin/env python3
# The abstract turns the wire of a pin's own net into obstruction, the pin
# shape included. Each pin is cut out of the obstruction on its layer, and the
# piece of its own wire that continues the pin on the same track becomes part
# of the pin, so that a wire of the top that ends on the pin keeps its
# end-of-line clearance inside its own net.
import re
import sys

TOLERANCE = 1e-6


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


def continues(pin, piece):
    """The piece lies on the pin's track and touches one of its ends."""
    x0, y0, x1, y1 = pin
    if x1 - x0 < y1 - y0:
        same_track = abs(piece[0] - x0) < TOLERANCE and abs(piece[2] - x1) < TOLERANCE
        touching = abs(piece[1] - y1) < TOLERANCE or abs(piece[3] - y0) < TOLERANCE
    else:
        same_track = abs(piece[1] - y0) < TOLERANCE and abs(piece[3] - y1) < TOLERANCE
        touching = abs(piece[0] - x1) < TOLERANCE or abs(piece[2] - x0) < TOLERANCE
    return same_track and touching


def main(source, target):
    lines = open(source).read().split("\n")

    # pin shapes by layer
    pins = {}
    pin = None
    layer = None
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
            pins.setdefault(layer, []).append((pin, tuple(map(float, words[1:5]))))

    # obstruction less the pins, with the pieces that continue a pin set apart
    kept = []
    extensions = {}
    cut = 0
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif in_obs and words and words[0] == "END":
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
        if not (in_obs and words and words[0] == "RECT" and layer in pins):
            kept.append(line)
            continue
        original = tuple(map(float, words[1:5]))
        pieces = [original]
        for _, shape in pins[layer]:
            if shape[0] >= max(p[2] for p in pieces) or shape[2] <= min(p[0] for p in pieces):
                continue
            pieces = [q for p in pieces for q in subtract(p, shape)]
            if not pieces:
                break
        remaining = []
        for piece in pieces:
            owner = next((name for name, shape in pins[layer] if continues(shape, piece)), None)
            if owner:
                extensions.setdefault(owner, []).append((layer, piece))
            else:
                remaining.append(piece)
        if remaining != [original]:
            cut += 1
        indent = re.match(r"\s*", line).group(0)
        kept.extend("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + p) for p in remaining)

    # the continuing pieces join their pin's port
    extended = len(extensions)
    output = []
    pin = None
    for line in kept:
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        if words and words[0] == "END" and pin and len(words) == 1 and pin in extensions:
            for layer, piece in extensions.pop(pin):
                output.append("      LAYER %s ;" % layer)
                output.append("        RECT %.4f %.4f %.4f %.4f ;" % piece)
            pin = None
        output.append(line)
    if extensions:
        sys.exit("clear_pins: no port found for %s" % ", ".join(sorted(extensions)))
    open(target, "w").write("\n".join(output))
    print("clear_pins: %d obstruction shapes cut around %d pin shapes, %d pins extended along their own wire"
          % (cut, sum(len(shapes) for shapes in pins.values()), extended))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
