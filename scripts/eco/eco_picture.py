#!/usr/bin/env python3
"""Picture of the functional ECO's cells on the die, from the final DEF: SRAMs in green, the old
cells in grey, the patch's gates in red, release 1.1's new flops in yellow and their clock leaf
buffers in cyan. Writes a PNG without any imaging library."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "macro": (150, 210, 110),
    "old": (70, 70, 70),
    "patch": (235, 60, 50),
    "flop": (250, 220, 40),
    "leaf": (60, 210, 230),
}


def read_def(path):
    die = None
    units = 1000
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                cells.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4))))
    return die, units, cells


def kind(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return None
    if name.startswith(("eco_p_", "eco_inv_")):
        return "patch"
    if "overrun" in name and "sdf" in master:
        return "flop"
    if name.startswith("eco_clock_leaf_"):
        return "leaf"
    return "old"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files, for their size")
    arguments = parser.parse_args()

    die, units, cells = read_def(arguments.def_file)
    sizes = {}
    for lef in arguments.lef:
        text = open(lef).read()
        for found in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if die is None or not cells:
        raise SystemExit(f"{arguments.def_file}: no die area or no components")
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def dot(x, y, colour, size):
        px = int((x - die[0]) * scale)
        py = height - 1 - int((y - die[1]) * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    offset = ((py + dy) * width + px + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    counts = {}
    for layer in ("macro", "old", "patch", "leaf", "flop"):
        for name, master, x, y in cells:
            if kind(name, master) != layer:
                continue
            counts[layer] = counts.get(layer, 0) + 1
            if layer == "macro":
                if master not in sizes:
                    raise SystemExit(f"no LEF size for {master}")
                size, tall = (int(value * units) for value in sizes[master])
                step = max(1, int(1 / scale))
                for yy in range(y, y + tall, step):
                    for xx in range(x, x + size, step):
                        dot(xx, yy, COLOURS["macro"], 0)
            else:
                dot(x, y, COLOURS[layer], 0 if layer == "old" else 1)
    write_png(arguments.png, width, height, pixels)
    print(" ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
