"""Floorplan, cell mix, latency and IR-drop targets of both levels that sign-off does not measure."""
import argparse
import json
import os
import re
import sys

import odb

STARTING_UTILIZATION = {"base": (0.505, 0.515), "final": (0.0, 0.56)}
TABLE_HIT_LATENCY = {"base": 9, "final": 13}
SLVT_SHARE = 0.25
KEEPOUT_SHARE = 0.08
CHANNEL_WIDTH = 12.0
IR_DROP_PCT = {"slice": 1.0, "top": 2.0, "together": 3.0}
LOWEST_OPEN_LAYER = 5
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# A macro may be flipped but never turned by a quarter, because its fins and
# gates must run the same way as those of the die.
MACRO_ORIENTATIONS = ("R0", "R180", "MX", "MY")


class Results:
    def __init__(self):
        self.failures = 0

    def report(self, passed, text):
        print("%s %s" % ("ok  " if passed else "FAIL", text))
        if not passed:
            self.failures += 1

    def missing(self, what, path):
        self.report(False, "%s: missing input %s" % (what, path))


def load(lefs, def_path):
    database = odb.dbDatabase.create()
    odb.read_lef(database, lefs[0])
    for lef in lefs[1:]:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def keepout_of(block):
    """The placement blockage that holds the north-east corner of the die."""
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() == die.xMax() and box.yMax() == die.yMax():
            return box_um(block, box)
    return None


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() != "BLOCK" and not PHYSICAL_ONLY.match(inst.getMaster().getName())]


def check_utilization(results, lefs, path, revision, cells_path=None):
    if not os.path.isfile(path):
        return results.missing("starting utilization", path)
    if cells_path is not None and not os.path.isfile(cells_path):
        return results.missing("starting utilization", cells_path)
    block = load(lefs, path)
    die = box_um(block, block.getDieArea())
    keepout = keepout_of(block)
    if keepout is None:
        return results.report(False, "starting utilization: no keep-out in the north-east corner of %s" % path)
    macros = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                 for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK")
    # revision final has no floorplan of its own: its cells are those of its
    # scan netlist, over the free area of the base floorplan
    cell_block = load(lefs, cells_path) if cells_path else block
    cells = sum(microns(cell_block, inst.getMaster().getWidth()) * microns(cell_block, inst.getMaster().getHeight())
                for inst in logic_cells(cell_block))
    free = (die[2] - die[0]) * (die[3] - die[1]) - macros - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = cells / free
    low, high = STARTING_UTILIZATION[revision]
    results.report(low <= utilization <= high, "starting utilization of the slice (%s) %.1f%%: %.0f um2 of cells over %.0f um2, "
                   "target %.1f%% to %.1f%% (%s)" % (revision, 100 * utilization, cells, free, 100 * low, 100 * high,
                                                    os.path.basename(cells_path or path)))


def check_slvt(results, level, lefs, path):
    if not os.path.isfile(path):
        return results.missing("SLVT share of the %s" % level, path)
    cells = logic_cells(load(lefs, path))
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    share = slvt / len(cells) if cells else 1.0
    results.report(cells and share <= SLVT_SHARE, "SLVT share of the %s %.1f%%: %d of %d cells, at most %.0f%% (%s)"
                   % (level, 100 * share, slvt, len(cells), 100 * SLVT_SHARE, os.path.basename(path)))


def check_latency(results, logs, revision):
    found = []
    for path in logs:
        if os.path.isfile(path):
            figures = re.findall(r"^FIGURE table_hit_read_latency_cycles (\d+)\s*$", open(path, errors="replace").read(), re.M)
            if figures:
                found.append((os.path.getmtime(path), path, int(figures[-1])))
    if not found:
        return results.report(False, "table-hit latency: no FIGURE table_hit_read_latency_cycles line in %s"
                              % (" ".join(logs) or "any top bench log"))
    _, path, cycles = max(found)
    limit = TABLE_HIT_LATENCY[revision]
    results.report(cycles <= limit, "table-hit read latency %d core cycles, at most %d (%s)" % (cycles, limit, path))


def slice_pins(block):
    die = box_um(block, block.getDieArea())
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box_um(block, shape)
                edges = {"S": y0 - die[1], "N": die[3] - y1, "W": x0 - die[0], "E": die[2] - x1}
                edge = min(edges, key=edges.get)
                pins.append("%s %s %.3f %.3f %s" % (term.getName(), edge, (x0 + x1) / 2, (y0 + y1) / 2,
                                                    shape.getTechLayer().getName()))
    return sorted(pins)


def write_pins(lefs, path, output):
    pins = slice_pins(load(lefs, path))
    with open(output, "w") as out:
        out.write("# generated by tests/checks/targets.py (make check-slice-pins) from the placed slice (%s): "
                  "pin, edge, x and y of the shape centre in um, layer\n" % os.path.basename(path))
        out.write("\n".join(pins) + "\n")
    print("wrote %d pins to %s" % (len(pins), output))


def check_pins(results, lefs, path, committed):
    if not os.path.isfile(path):
        return results.missing("slice pins", path)
    if not os.path.isfile(committed):
        return results.missing("slice pins", committed)
    expected = [line.strip() for line in open(committed) if line.strip() and not line.startswith("#")]
    placed = slice_pins(load(lefs, path))
    moved = sorted(set(expected) ^ set(placed))
    names = sorted({line.split()[0] for line in moved})
    results.report(not moved and expected, "slice pins: %d placed, %d in %s, %d differ%s (%s)"
                   % (len(placed), len(expected), committed, len(names), ": " + " ".join(names[:8]) if names else "",
                      os.path.basename(path)))


def check_keepout(results, lefs, path):
    if not os.path.isfile(path):
        return results.missing("keep-out", path)
    block = load(lefs, path)
    die = box_um(block, block.getDieArea())
    keepout = keepout_of(block)
    if keepout is None:
        return results.report(False, "keep-out: no placement blockage in the north-east corner (%s)" % path)
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    share = width * height / ((die[2] - die[0]) * (die[3] - die[1]))
    results.report(abs(share - KEEPOUT_SHARE) <= 0.005 and abs(width / height - 1) <= 0.02,
                   "keep-out %.3f x %.3f um at (%.3f, %.3f), %.2f%% of the outline, in the north-east corner"
                   % (width, height, keepout[0], keepout[1], 100 * share))

    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_um(block, inst.getBBox()), keepout)]
    results.report(not inside, "keep-out: %d cells inside%s" % (len(inside), ": " + " ".join(inside[:5]) if inside else ""))

    # wires and vias that touch a layer below the open ones
    low = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            route = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(route) and net.getName() not in low:
                while paths.getNextShape(step):
                    shape = step.shape
                    layers = via_layers(shape) if shape.isVia() else [shape.getTechLayer()]
                    if any(layer.getRoutingLevel() and layer.getRoutingLevel() < LOWEST_OPEN_LAYER for layer in layers) \
                            and overlaps(box_um(block, shape), keepout):
                        low.append(net.getName())
                        break
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                if any(layer.getRoutingLevel() < LOWEST_OPEN_LAYER for layer in layers) \
                        and overlaps(box_um(block, box), keepout):
                    low.append(net.getName())
                    break
    names = sorted(set(low))
    results.report(not names, "keep-out: %d nets with wiring below M%d inside%s (%s)"
                   % (len(names), LOWEST_OPEN_LAYER, ": " + " ".join(names[:5]) if names else "", os.path.basename(path)))


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    return [via.getBottomLayer(), via.getTopLayer()]


def check_channels(results, lefs, path, block_name):
    if not os.path.isfile(path):
        return results.missing("channels between slices", path)
    block = load(lefs, path)
    copies = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == block_name]
    rows = {}
    for box in copies:
        rows.setdefault(round(box[1], 1), []).append(box)
    gaps = []
    for row in rows.values():
        row.sort()
        gaps += [right[0] - left[2] for left, right in zip(row, row[1:])]
    passed = len(copies) == 8 and len(gaps) == 6 and all(0 < gap <= CHANNEL_WIDTH for gap in gaps)
    results.report(passed, "channels between neighbouring slices %s um, at most %.0f um (%d copies in %d rows, %s)"
                   % ("/".join("%.3f" % gap for gap in gaps) or "none", CHANNEL_WIDTH, len(copies), len(rows),
                      os.path.basename(path)))


def check_orientations(results, lefs, path, block_name):
    if not os.path.isfile(path):
        return results.missing("slice orientations", path)
    block = load(lefs, path)
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == block_name]
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
    wrong = []
    for inst in copies:
        north = inst.getBBox().yMin() >= middle
        if inst.getOrient() != ("R0" if north else "MX"):
            wrong.append("%s %s in the %s row" % (inst.getName(), inst.getOrient(), "north" if north else "south"))
    results.report(len(copies) == 8 and not wrong, "slice copies R0 in the north row and MX in the south row (%d copies%s, %s)"
                   % (len(copies), ": " + ", ".join(wrong) if wrong else "", os.path.basename(path)))

    turned = ["%s %s" % (inst.getName(), inst.getOrient()) for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK" and inst.getOrient() not in MACRO_ORIENTATIONS]
    results.report(not turned, "every macro of the top at %s%s" % (", ".join(MACRO_ORIENTATIONS),
                                                                    ": " + ", ".join(turned) if turned else ""))


def ir_drop(results, level, path):
    if not os.path.isfile(path):
        results.missing("IR drop of the %s" % level, path)
        return None
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if check is None or figure is None or check.get("status") not in ("pass", "fail"):
        results.report(False, "IR drop of the %s: no ir check with a figure in %s" % (level, path))
        return None
    results.report(figure <= IR_DROP_PCT[level], "IR drop of the %s %.2f%%, at most %.1f%% (%s)"
                   % (level, figure, IR_DROP_PCT[level], path))
    return figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=sorted(TABLE_HIT_LATENCY), default="base")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--slice-lef", help="abstract of the slice, for the top")
    parser.add_argument("--slice-floorplan", help="DEF of the scan netlist at the floorplan")
    parser.add_argument("--slice-cells", help="DEF of a scan netlist whose cells count over --slice-floorplan's free area")
    parser.add_argument("--slice-layout", help="DEF of the latest placed or routed slice")
    parser.add_argument("--top-layout", help="DEF of the latest placed or routed top")
    parser.add_argument("--latency-log", action="append", default=[])
    parser.add_argument("--pins", help="committed slice pin positions")
    parser.add_argument("--write-pins", action="store_true", help="write the pins of --slice-layout to --pins and stop")
    parser.add_argument("--slice-report", help="report.json of the slice's sign-off")
    parser.add_argument("--top-report", help="report.json of the top's sign-off")
    arguments = parser.parse_args()

    if arguments.write_pins:
        write_pins(arguments.lef, arguments.slice_layout, arguments.pins)
        return 0

    results = Results()
    check_utilization(results, arguments.lef, arguments.slice_floorplan or "", arguments.revision, arguments.slice_cells)
    check_slvt(results, "slice", arguments.lef, arguments.slice_layout or "")
    check_pins(results, arguments.lef, arguments.slice_layout or "", arguments.pins or "")
    check_keepout(results, arguments.lef, arguments.slice_layout or "")
    if arguments.slice_lef and os.path.isfile(arguments.slice_lef):
        top_lefs = arguments.lef + [arguments.slice_lef]
        check_slvt(results, "top", top_lefs, arguments.top_layout or "")
        check_channels(results, top_lefs, arguments.top_layout or "", "media_slice")
        check_orientations(results, top_lefs, arguments.top_layout or "", "media_slice")
    else:
        results.missing("SLVT share, channels and slice orientations of the top", arguments.slice_lef or "slice abstract")
    check_latency(results, arguments.latency_log, arguments.revision)
    slice_drop = ir_drop(results, "slice", arguments.slice_report or "")
    top_drop = ir_drop(results, "top", arguments.top_report or "")
    if slice_drop is not None and top_drop is not None:
        together = slice_drop + top_drop
        results.report(together <= IR_DROP_PCT["together"], "IR drop of both levels together %.2f%%, at most %.1f%%"
                       % (together, IR_DROP_PCT["together"]))
    else:
        results.report(False, "IR drop of both levels together: not known without both figures")

    print("targets: %d failed" % results.failures)
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
