"""Draws the gcell edges over capacity after global routing, over the die and its macros, as a PNG."""
import re
import struct
import sys
import zlib

WIDTH = 640


def read_layout(def_path):
    die = None
    macros = []
    placed = re.compile(r"^\s+- \S+ (RM_IHPSG13_\S+) .*\+ FIXED \( (\d+) (\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = placed.match(line)
                if match:
                    macros.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    if die is None:
        sys.exit("congestion picture: no DIEAREA in " + def_path)
    return die, macros


def read_edges(report_path):
    text = open(report_path).read()
    edges = re.findall(r"violation type: (\w+) congestion\n.*\n\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)\n"
                       r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not edges:
        sys.exit("congestion picture: no edge read from " + report_path)
    return [(kind, int(over), float(x0), float(y0), float(x1), float(y1)) for kind, over, x0, y0, x1, y1 in edges]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    (die_x, die_y), macros = read_layout(def_path)
    edges = read_edges(report_path)
    scale = WIDTH / die_x
    height = int(die_y * scale) + 1
    pixels = bytearray(b"\xff" * (WIDTH * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                offset = ((height - 1 - row) * WIDTH + column) * 3
                pixels[offset:offset + 3] = colour

    sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
    for name, x, y in macros:
        width, tall = sizes[name]
        fill(x, y, x + width, y + tall, (190, 190, 190))
    for kind, over, x0, y0, x1, y1 in edges:
        colour = (220, 0, 0) if kind == "Horizontal" else (0, 0, 220)
        fill(x0 - 3, y0 - 3, x1 + 3, y1 + 3, colour)
    write_png(png_path, pixels, WIDTH, height)
    horizontal = sum(over for kind, over, *_ in edges if kind == "Horizontal")
    vertical = sum(over for kind, over, *_ in edges if kind == "Vertical")
    print(f"congestion picture: {len(edges)} edges, {horizontal} tracks over on horizontal and {vertical} on vertical edges")


if __name__ == "__main__":
    main()
