"""Supply drop maps of the block from the power grid analysis' per-node voltage files."""

import argparse
import csv
import json
import re
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL = re.compile(r"^(FILLER|TAP|ANTENNA|PHY)_")
UNIT = re.compile(r"^(gen_slice\[\d+\]\.u_slice\.u_\w+|u_\w+)")

# 5 by 7 glyphs for the scale's labels, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
}

# dark blue through cyan and yellow to red, from the scale's bottom to the worst drop
RAMP = np.array([[0.0, 20, 30, 110], [0.3, 30, 140, 200], [0.6, 250, 220, 60], [1.0, 200, 20, 20]])


def fail(message):
    print(f"IR_MAP FAIL: {message}")
    sys.exit(1)


def read_voltages(path):
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                fail(f"{path} does not start with the voltage file header")
            names, points, volts = [], [], []
            for row in rows:
                if len(row) != 6:
                    fail(f"unparsed line in {path}: {','.join(row)}")
                names.append(row[0].replace("\\", ""))
                points.append((float(row[3]), float(row[4])))
                volts.append(float(row[5]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not names:
        fail(f"{path} holds no nodes")
    return names, np.array(points), np.array(volts)


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    die, macros, microns = None, [], 1000.0
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                microns = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / microns for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                statement = " "
            elif line.startswith("END COMPONENTS"):
                break
            elif statement:
                statement += line
                if ";" not in line:
                    continue
                words = statement.replace("\\", "").split()
                statement = " "
                if len(words) > 2 and words[2] in sizes:
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                    width, height = sizes[words[2]]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place.group(1)) / microns, int(place.group(2)) / microns
                    macros.append((words[1], x, y, x + width, y + height))
    if die is None:
        fail(f"no die area in {def_path}")
    return die, macros


def unit_label(name):
    found = re.match(r"gen_slice\[(\d+)\]\.u_slice\.u_lines\.gen_line\[(\d+)\]\.u_line_buffer", name)
    if found:
        return f"slice {found.group(1)} line buffer {found.group(2)}"
    found = re.match(r"gen_slice\[(\d+)\]\.u_slice\.u_input\.u_rate_buffer", name)
    if found:
        return f"slice {found.group(1)} rate buffer"
    found = re.match(r"gen_slice\[(\d+)\]\.u_slice\.u_(\w+)", name)
    if found:
        return f"slice {found.group(1)} {found.group(2)}"
    return re.sub(r"^u_", "", name)


def aligned(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def signoff_figures(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
        expected = {}
        for item in checks["ir"]["items"]:
            found = re.match(r"drop/(\w+)$", item["name"])
            if found:
                expected[found.group(1)] = float(item["text"].split()[0])
        figures = {name: figure["value"] for name, figure in checks["power"]["figures"].items()}
        power = (f"{figures['power_mw']:.1f} mW in all (internal {figures['internal_power_mw']:.1f}, switching "
                 f"{figures['switching_power_mw']:.1f}, leakage {figures['leakage_power_mw']:.2f}; clock "
                 f"{figures['clock_power_mw']:.1f}, macros {figures['macro_power_mw']:.1f}), sign-off's workload at the "
                 f"typical corner")
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no drop or power figures in {path}: {error}")
    return expected, power


def shift_figures(path):
    expected, power = {}, None
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"SHIFT_IR (\w+): ([\d.]+) %", line)
                if found:
                    expected[found.group(1)] = float(found.group(2))
                found = re.match(r"SHIFT_IR power: (.*)", line)
                if found:
                    power = found.group(1).strip()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if power is None:
        fail(f"no power figure in {path}")
    return expected, power


def colours(fraction):
    return np.stack([np.interp(fraction, RAMP[:, 0], RAMP[:, k]) for k in (1, 2, 3)], axis=-1)


def draw_text(image, text, left, top, colour):
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row, left + 6 * index + column] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, points, drops, worst_at, die, macros, width):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    columns = np.clip(((points[:, 0] - die[0]) * scale).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - points[:, 1]) * scale).astype(int), 0, height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (rows, columns), drops)

    # Rows without a supply pin in their pixels take their neighbours' drop, a few pixels at most.
    inside = np.zeros((height, width), bool)
    for _, x0, y0, x1, y1 in macros:
        inside[int((die[3] - y1) * scale):int((die[3] - y0) * scale) + 1, int((x0 - die[0]) * scale):int((x1 - die[0]) * scale) + 1] = True
    for _ in range(4):
        empty = (grid < 0) & ~inside
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = around[empty]

    # The scale starts at the drop that all but 2% of the nodes exceed, to spread the colours over the
    # core rather than the few rows next to the supply taps.
    bottom = np.floor(np.percentile(drops, 2) * 1e4) / 1e4
    top = max(drops.max(), bottom + 1e-4)
    image = colours(np.clip((grid - bottom) / (top - bottom), 0, 1))
    image[grid < 0] = (235, 235, 235)
    image[inside] = (200, 200, 200)
    for _, x0, y0, x1, y1 in macros:
        left, right = int((x0 - die[0]) * scale), min(int((x1 - die[0]) * scale), width - 1)
        upper, lower = int((die[3] - y1) * scale), min(int((die[3] - y0) * scale), height - 1)
        image[upper:lower + 1, [left, right]] = 0
        image[[upper, lower], left:right + 1] = 0
    image[[0, height - 1], :] = 0
    image[:, [0, width - 1]] = 0
    column, row = int((worst_at[0] - die[0]) * scale), int((die[3] - worst_at[1]) * scale)
    for offset in range(-4, 5):
        image[np.clip(row + offset, 0, height - 1), np.clip(column + offset, 0, width - 1)] = 255
        image[np.clip(row - offset, 0, height - 1), np.clip(column + offset, 0, width - 1)] = 255

    # scale below the map
    band = np.full((30, width, 3), 255.0)
    band[4:14, 10:width - 10] = colours(np.linspace(0, 1, width - 20))[None, :, :]
    draw_text(band, f"{bottom * 1e3:.1f} mV", 10, 18, 0)
    label = f"{top * 1e3:.1f} mV"
    draw_text(band, label, width - 10 - 6 * len(label), 18, 0)
    write_png(path, np.concatenate([image, band]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--rail", nargs=2, action="append", metavar=("NET", "VOLTAGE_FILE"), required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-report", help="sign-off's report.json, for the functional drop and power")
    source.add_argument("--shift-log", help="the shift drop script's log, for its drop and power")
    parser.add_argument("--tolerance", type=float, default=0.005, help="in percent of the supply")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_path, args.lef)
    if args.signoff_report:
        expected, power = signoff_figures(args.signoff_report)
    else:
        expected, power = shift_figures(args.shift_log)
    missing = [net for net, _ in args.rail if net not in expected]
    if missing:
        fail(f"no drop of {' '.join(missing)} from the analysis to compare with")
    results = []
    for net, path in args.rail:
        names, points, volts = read_voltages(path)
        rail = args.supply if net == "VDD" else 0.0
        drops = np.abs(volts - rail)
        # nodes that tie at the worst drop: a logic cell names the place rather than a fill cell
        ties = np.flatnonzero(drops == drops.max())
        worst = min(ties, key=lambda node: (bool(PHYSICAL.match(names[node])), names[node]))
        percent = 100.0 * drops[worst] / args.supply
        if abs(percent - expected[net]) > args.tolerance:
            fail(f"{args.mode} {net} worst drop {percent:.4f} % against {expected[net]:.4f} % from the analysis")
        x, y = points[worst]
        units = np.array([bool(UNIT.match(name)) for name in names])
        near = np.flatnonzero(units)[np.argmin(np.abs(points[units] - points[worst]).sum(axis=1))]
        unit = UNIT.match(names[near]).group(1)
        gaps = [(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1), name) for name, x0, y0, x1, y1 in macros]
        gap, macro = min(gaps) if gaps else (float("nan"), "-")
        results.append((net, drops[worst], percent, x, y, names[worst], unit, macro, gap, points, drops))

    worse = max(results, key=lambda result: result[2])
    rows = [["rail", "drop_mV", "drop_pct", "x_um", "y_um", "instance", "nearest_unit", "nearest_macro", "gap_um", "map"]]
    for net, drop, percent, x, y, instance, unit, macro, gap, points, drops in results:
        picture = f"{args.out}/ir_{args.mode}_{net}.png"
        draw_map(picture, points, drops, (x, y), die, macros, args.width)
        rows.append([net + (" (worse)" if net == worse[0] else ""), f"{drop * 1e3:.1f}", f"{percent:.3f}", f"{x:.1f}",
                     f"{y:.1f}", instance, unit_label(unit), unit_label(macro), f"{gap:.1f}", picture])
    lines = [f"{args.mode}: {power}"] + aligned(rows)
    with open(f"{args.out}/ir_{args.mode}.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"IR_MAP PASS: {args.mode}, worse rail {worse[0]} at {worse[2]:.3f} %")


if __name__ == "__main__":
    main()
