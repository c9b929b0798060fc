"""Largest Metal1 and Metal5 solver currents of grid trials, by distance from the centre tap."""
import argparse
import csv
import math

parser = argparse.ArgumentParser()
parser.add_argument("--tap", type=float, nargs=2, required=True, help="centre tap x y in um")
parser.add_argument("--skip", type=float, nargs=4, default=None,
                    help="x0 x1 y0 y1 of a window to leave out (the clock muxes without a tree)")
parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
parser.add_argument("currents", nargs="+")
options = parser.parse_args()

bands = [(0, 75), (75, 150), (150, 300), (300, 600)]
print("%-34s %s  corners  Metal5 (mA)" % ("trial", "  ".join("%d-%d um" % band for band in bands)))
for path in options.currents:
    metal1, metal5 = [], []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:2] != ["Node0 Layer", "Node0 X location"] or header[-1] != "Current":
            raise SystemExit(f"unknown header in {path}: {header}")
        for layer0, x0, y0, layer1, _, _, current in rows:
            x, y, amps = float(x0), float(y0), abs(float(current))
            if options.skip and options.skip[0] < x < options.skip[1] and options.skip[2] < y < options.skip[3]:
                continue
            if layer0 == layer1 == "Metal1":
                metal1.append((amps, x, y))
            elif layer0 == layer1 == "Metal5":
                metal5.append(amps)
    if not metal1 or not metal5:
        raise SystemExit(f"{path} holds no Metal1 or Metal5 segment")
    figures = []
    for low, high in bands:
        inside = [amps for amps, x, y in metal1 if low <= math.hypot(x - options.tap[0], y - options.tap[1]) < high]
        figures.append("%.3f" % (1e3 * max(inside)) if inside else "none")
    width, height = options.die
    corners = [amps for amps, x, y in metal1 if min(x, width - x) < 230 and min(y, height - y) < 200]
    print("%-34s %s  %.3f    %.3f" % (path.rsplit("/", 1)[-1], "    ".join(figures),
                                      1e3 * max(corners), 1e3 * max(metal5)))
