"""Print the [power] feed points of the top: bumps on the M9 straps of each rail."""

import argparse
import re


def m9_straps(def_file):
    """x of the centre of every vertical M9 strap, by supply net, in um."""
    straps = {}
    net = None
    units = 1000
    with open(def_file) as stream:
        in_special = False
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s+- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
            if match and match.group(1) == match.group(2):
                straps.setdefault(net, set()).add(int(match.group(1)) / units)
    return {name: sorted(xs) for name, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    args = parser.parse_args()

    # Each rail's bumps stand on a square lattice of one pitch that starts on
    # the first VDD strap, and the VSS lattice is offset by half a pitch both
    # ways. A bump feeds every strap of its rail under its pad at three points.
    straps = m9_straps(args.def_file)
    width = max(max(xs) for xs in straps.values())
    origin = straps["VDD"][0]
    print("[power]")
    for index, net in enumerate(("VDD", "VSS")):
        points = []
        y = args.pitch / 2 + index * args.pitch / 2
        while y + args.pad / 2 < args.height:
            x = origin + index * args.pitch / 2
            while x <= width:
                for strap in straps[net]:
                    if abs(strap - x) <= args.pad / 2:
                        for offset in (-args.pad * 3 / 8, 0.0, args.pad * 3 / 8):
                            points.append(f'["M9", {strap:.1f}, {y + offset:.1f}]')
                x += args.pitch
            y += args.pitch
        rows = [", ".join(points[start:start + 6]) for start in range(0, len(points), 6)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
