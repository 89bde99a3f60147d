#!/usr/bin/env python3
"""Hold a placed media_slice and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

LOWER_METALS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4"}
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
# A macro may be flipped but never turned by a quarter, because its fins and
# gates must run the same way as those of the die.
MACRO_ORIENTATIONS = ("R0", "R180", "MX", "MY")


def read_settings(path):
    """Read the 'set name value' lines of a Tcl settings file, braces kept as lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1].split()
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def read_lef(paths):
    """Sizes of every master, and the names of those of class BLOCK."""
    sizes, blocks = {}, set()
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes.setdefault(name, (float(size.group(1)), float(size.group(2))))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
    return sizes, blocks


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(count), float(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        self.unplaced = 0
        for entry in self.section(text, "COMPONENTS").split(";")[:-1]:
            fields = re.match(r"\s*- (\S+) (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not fields:
                continue
            if place:
                self.components[fields.group(1).replace("\\", "")] = (
                    fields.group(2), "placed", int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3))
            else:
                self.components[fields.group(1).replace("\\", "")] = (fields.group(2), "unplaced", 0.0, 0.0, "N")
                self.unplaced += 1
        self.pins = {}
        for block in self.section(text, "PINS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if not name:
                continue
            layers = re.findall(r"\+ LAYER (\S+)", block)
            point = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name.group(1).replace("\\", "")] = (layers, point, "SPECIAL" in block)
        self.blockages = {"PLACEMENT": [], "LAYER": {}}
        for kind, layer, box in re.findall(r"- (PLACEMENT|LAYER) ?(\S*) RECT (\( .*? \) \( .*? \))", self.section(text, "BLOCKAGES")):
            box = [int(value) / self.units for value in re.findall(r"-?\d+", box)]
            if kind == "PLACEMENT":
                self.blockages["PLACEMENT"].append(box)
            else:
                self.blockages["LAYER"].setdefault(layer, []).append(box)
        self.vias = {}
        for name, body in re.findall(r"^\s*- (\S+) (.*?);", self.section(text, "VIAS"), re.M):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            self.vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", body))
        self.special_shapes = list(self.route_shapes(self.section(text, "SPECIALNETS")))
        self.nets_text = self.section(text, "NETS")
        self.signal_shapes = list(self.route_shapes(self.nets_text))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def route_shapes(self, text):
        """Yield (layers, box) for each wire and via of the routed nets."""
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ \S+ \S+)*(?: \( [^()]* \))+(?: \S+)?)", text):
            width = int(width) / self.units
            points, last = [], None
            for x, y, extension in re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", rest):
                x = last[0] if x == "*" else int(x) / self.units
                y = last[1] if y == "*" else int(y) / self.units
                last = (x, y)
                points.append(last)
            via = re.search(r"\) (\w+)\s*$", rest)
            if via and via.group(1) in self.vias:
                x, y = points[-1]
                yield self.vias[via.group(1)], (x, y, x, y)
            if len(points) > 1:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                half = width / 2
                yield {layer}, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def inside(box, area, tolerance=1e-6):
    return box[0] < area[2] - tolerance and area[0] < box[2] - tolerance and box[1] < area[3] - tolerance and area[1] < box[3] - tolerance


def footprint(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if ORIENT[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print("%s %s" % ("ok  " if condition else "FAIL", text))
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the scan netlist at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed, stitched design")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files; by default the kit's")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    sizes, block_masters = read_lef(lefs)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    checker = Checker()
    check = checker.check

    # outline
    x0, y0, x1, y1 = placed.die
    width, height = x1 - x0, y1 - y0
    check(abs(width / height - 1) <= 0.02, "outline %.3f x %.3f um, aspect %.3f" % (width, height, width / height))
    check(floorplan.die == placed.die, "outline unchanged since the floorplan")

    # keep-out: a square of keepout_share in the north-east corner
    share = float(settings["keepout_share"])
    blocks = [box for box in placed.blockages["PLACEMENT"] if abs(box[2] - x1) < 1e-6 and abs(box[3] - y1) < 1e-6]
    check(len(blocks) == 1, "one placement blockage in the north-east corner")
    keepout = blocks[0] if blocks else (x1, y1, x1, y1)
    kw, kh = keepout[2] - keepout[0], keepout[3] - keepout[1]
    check(abs(kw * kh / (width * height) - share) <= 0.005 and abs(kw / max(kh, 1e-9) - 1) <= 0.02,
          "keep-out %.3f x %.3f um, %.2f%% of the outline" % (kw, kh, 100 * kw * kh / (width * height)))
    for layer in ("M1", "M2", "M3", "M4"):
        check(keepout in placed.blockages["LAYER"].get(layer, []), "routing blockage on %s over the keep-out" % layer)
    in_keepout = [name for name, component in placed.components.items() if inside(footprint(component, sizes), keepout)]
    check(not in_keepout, "no cell or macro in the keep-out%s" % (": " + " ".join(in_keepout[:5]) if in_keepout else ""))
    rows = [row for row in placed.rows if inside((row[0], row[1], row[0] + row[2] * row[3], row[1] + 0.27), keepout)]
    check(not rows, "no row in the keep-out")
    low = [box for layers, box in placed.special_shapes + placed.signal_shapes if layers & LOWER_METALS and inside(box, keepout)]
    check(not low, "no wire or via below M5 in the keep-out (%d found)" % len(low))

    # starting utilization: scan netlist cells over the core less macros and keep-out
    macros = {name: c for name, c in placed.components.items() if c[0].startswith("fakeram")}
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    cells = [c for c in floorplan.components.values() if not c[0].startswith(("fakeram", "TAPCELL"))]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells)
    utilization = cell_area / (width * height - macro_area - kw * kh)
    least = float(settings["core_utilization"]) - 0.005
    most = float(settings["utilization_limit"])
    check(least <= utilization <= most, "starting utilization %.1f%% (%.0f um2 of cells), within %.1f%% to %.1f%%"
          % (100 * utilization, cell_area, 100 * least, 100 * most))
    placed_cells = [c for c in placed.components.values() if not c[0].startswith(("fakeram", "TAPCELL"))]
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in placed_cells)
    print("     placed: %d cells, %.0f um2, %.1f%% of the free core" % (len(placed_cells), placed_area,
                                                                   100 * placed_area / (width * height - macro_area - kw * kh)))
    check(placed.unplaced == 0, "every cell placed")

    # macros
    halo = float(settings["macro_halo"])
    buffers = [(n, c) for n, c in macros.items() if c[0] == "fakeram_256x128"]
    tables = [(n, c) for n, c in macros.items() if c[0] == "fakeram_256x64"]
    check(len(buffers) == 1 and len(tables) == 4, "one 256x128 buffer and four 256x64 table SRAMs")
    for name, component in buffers:
        box = footprint(component, sizes)
        check(ORIENT[component[4]] == "MY" and box[0] == x0 and y1 - box[3] < 0.27,
              "buffer %s on the west edge against the north edge, pins east (%s)" % (name, ORIENT[component[4]]))
    boxes = [footprint(c, sizes) for _, c in buffers + tables]
    overlaps = sum(inside(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:])
    check(overlaps == 0, "macros apart")
    check(all(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1 for box in boxes), "macros inside the die")
    spine_strip = float(settings["spine_strip"])
    for name, component in tables:
        box = footprint(component, sizes)
        turn = ORIENT[component[4]]
        clear = not inside(box, (keepout[0] - halo, keepout[1] - halo, keepout[2], keepout[3]))
        west = box[0] < max(footprint(c, sizes)[0] for _, c in tables) - 1
        good = turn == ("MY" if west else "R0") and box[2] <= keepout[0] - halo + 1e-6
        check(good and clear and box[1] >= spine_strip - 1e-6,
              "table SRAM %s %s in the %s column west of the keep-out, above the spine strip"
              % (name, turn, "west" if west else "east"))
    turned = ["%s %s" % (name, ORIENT[c[4]]) for name, c in placed.components.items()
              if (c[0] in block_masters or c[0].startswith("fakeram")) and ORIENT[c[4]] not in MACRO_ORIENTATIONS]
    check(not turned, "every macro at %s%s" % (", ".join(MACRO_ORIENTATIONS), ": " + ", ".join(turned) if turned else ""))

    # pins
    spine = set(settings["spine_ports"])
    media = set(settings["media_ports"])
    buffer_east = max((footprint(c, sizes)[2] for _, c in buffers), default=x0)
    margin = float(settings["media_pin_margin"])
    pin_layer = settings["pin_layer"]
    wrong = []
    for name, (layers, point, special) in placed.pins.items():
        if special:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if point is None:
            wrong.append(name + " unplaced")
        elif any(fnmatch.fnmatch(base, pattern) or fnmatch.fnmatch(name, pattern) for pattern in spine):
            if point[1] > y0 + 0.1:
                wrong.append(name + " off the spine edge")
        elif any(fnmatch.fnmatch(base, pattern) or fnmatch.fnmatch(name, pattern) for pattern in media):
            if point[1] < y1 - 0.1 or not buffer_east <= point[0] <= keepout[0] - margin:
                wrong.append(name + " off the media span")
        else:
            wrong.append(name + " on no edge")
        if layers != [pin_layer]:
            wrong.append("%s on %s" % (name, "/".join(layers)))
    check(not wrong, "%d signal pins: spine edge south, media edge north from %.2f to %.2f um, on %s%s"
          % (sum(not p[2] for p in placed.pins.values()), buffer_east, keepout[0] - margin, pin_layer,
             "; " + ", ".join(wrong[:6]) if wrong else ""))
    supply = [p for p in placed.pins.values() if p[2]]
    supply_layer = settings["supply_pin_layer"]
    check(supply and all(set(p[0]) == {supply_layer} for p in supply), "supply pins on %s" % supply_layer)

    # routing layers
    top = settings["signal_layers"].split("-")[1]
    metals = [int(l[1:]) for layers, _ in placed.special_shapes + placed.signal_shapes for l in layers if l.startswith("M")]
    check(int(top[1:]) <= 6 and max(metals, default=0) <= 6 and metals, "signal layers %s, highest metal in the layout %s"
          % (settings["signal_layers"], "M%d" % max(metals) if metals else "none"))

    # scan: every flop a scan flop but the reset synchronizers' asynchronous flops, all on the chains
    flops = {name for name, c in placed.components.items() if c[0].startswith("SDFH")}
    plain = [name for name, c in placed.components.items() if c[0].startswith(("DFF", "SDFL")) and not c[0].startswith("DFFASRHQN")]
    check(not plain, "no flop without scan but the asynchronous reset flops (%d scan flops)" % len(flops))
    loads, drivers = {}, {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", placed.nets_text, re.M | re.S):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]):
            inst = inst.replace("\\", "")
            key = ("PIN", pin) if inst == "PIN" else (inst, pin)
            loads.setdefault(net, []).append(key)
            drivers[key] = net
    chained = set()
    chains = settings["scan_chains"]
    for clock, bit in zip(chains[0::2], chains[1::2]):
        net = drivers.get(("PIN", "scan_in[%s]" % bit)) or drivers.get(("PIN", "scan_in\\[%s\\]" % bit))
        length, ended = 0, False
        while net and not ended:
            found, queue, seen = [], [net], set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin.replace("\\", "") == "scan_out[%s]" % bit:
                        ended = True
                    elif pin == "SI" and inst in flops:
                        found.append(inst)
                    elif inst in placed.components and re.match(r"(BUF|HB|INV)", placed.components[inst][0]) and pin == "A":
                        queue.append(drivers.get((inst, "Y")))
            if ended or len(found) != 1 or found[0] in chained:
                break
            chained.add(found[0])
            length += 1
            net = drivers.get((found[0], "QN"))
        check(ended and length > 0, "chain %s on %s from scan_in[%s] to scan_out[%s], %d flops" % (bit, clock, bit, bit, length))
    check(chained == flops, "every scan flop on a chain (%d of %d)" % (len(chained), len(flops)))

    print("%d failures" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
