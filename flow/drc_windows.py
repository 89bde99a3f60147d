#!/usr/bin/env python3
"""Counts the 10 um windows of a die that the DRC deck ran on, over one or
more sign-off draws: each drc folder holds one clipped GDS a window, and the
window is the one at the centre of the clipped GDS's vias. Prints each
draw's windows and those of all draws together. Run with the Python that has
the klayout module."""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    sys.exit("drc_windows: no DIEAREA in %s" % def_path)


def window(path, width, height, columns, rows, via_layers):
    """The window whose centre is that of the clipped GDS's vias: the clip
    keeps whole shapes that touch the window and a margin round it, so rails
    and macros reach far beyond it, while vias are small. A vote of the vias
    put one window a row too low, where a row of rail vias lay in its margin."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in via_layers:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            centre = polygon.bbox().to_dtype(layout.dbu).center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        sys.exit("drc_windows: no via in %s" % path)
    column = min(columns - 1, max(0, int((min(xs) + max(xs)) / 2 / (width / columns))))
    row = min(rows - 1, max(0, int((min(ys) + max(ys)) / 2 / (height / rows))))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--via-layers", default="21,25,35,45,55,65,75,85", help="GDS layers of the vias, V1 to V8 of asap7")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    union = set()
    for folder in args.draws:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            sys.exit("drc_windows: no window GDS in %s" % folder)
        via_layers = {int(layer) for layer in args.via_layers.split(",")}
        windows = {window(path, width, height, columns, rows, via_layers) for path in paths}
        if len(windows) != len(paths):
            sys.exit("drc_windows: %d GDS files in %s give %d windows" % (len(paths), folder, len(windows)))
        union |= windows
        print("%s: %d windows" % (folder, len(windows)))
    print("all draws: %d of %d windows (%d by %d of %.3f by %.3f um)"
          % (len(union), columns * rows, columns, rows, width / columns, height / rows))


if __name__ == "__main__":
    main()
