#!/usr/bin/env python3
"""Tables of the integration notes from the committed hand-off views.

Reads the LEF abstract and the Liberty timing abstracts under views/ and writes
doc/integration_tables.rst: the signal pins by side and layer with their
places along the edge, the supply taps, and the clock insertion delays of each
view. Run by ``make integration-tables``; the output is committed and is not
edited by hand.
"""

import argparse
import glob
import os
import re
import sys


def fail(message):
    sys.exit(f"integration tables: {message}")


def read_lef(path):
    """The macro's size and each pin's direction, use and shapes {layer, rect}."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shapes")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins


def side_of(rect, width, height):
    """The edge that a pin shape touches."""
    left, bottom, right, top = rect
    sides = []
    if abs(top - height) < 1e-3:
        sides.append("north")
    if abs(bottom) < 1e-3:
        sides.append("south")
    if abs(right - width) < 1e-3:
        sides.append("east")
    if abs(left) < 1e-3:
        sides.append("west")
    if len(sides) != 1:
        return None
    return sides[0]


def bus_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_rows(width, height, pins):
    """One row per bus (or single pin) on one side and layer."""
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, where one is expected")
        layer, rect = pin["shapes"][0]
        side = side_of(rect, width, height)
        if side is None:
            fail(f"pin {name} does not lie on exactly one edge: {rect}")
        along = (rect[0] + rect[2]) / 2 if side in ("north", "south") else (rect[1] + rect[3]) / 2
        base, index = bus_key(name)
        key = (side, base, layer, pin["direction"])
        groups.setdefault(key, []).append((index, along))
    rows = []
    for (side, base, layer, direction), members in groups.items():
        indices = [index for index, _ in members if index is not None]
        places = [along for _, along in members]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        rows.append((side, min(places), label, direction.lower(), layer, len(members), min(places), max(places)))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def supply_rows(pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"no supply pin {name}")
        for layer, (left, bottom, right, top) in sorted(pins[name]["shapes"], key=lambda shape: (shape[1][0], shape[1][1])):
            rows.append((name, layer, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom))
    return rows


def parse_groups(text):
    """Liberty groups as (kind, argument, body start, body end), by brace matching."""
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            fail("unbalanced braces in a Liberty file")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), position - 1


def insertion_delays(path):
    """{clock pin: {min: (rise, fall), max: (rise, fall), slews: (first, last)}} at the first and last slew."""
    text = open(path).read()
    templates = {}
    for kind, argument, start, end in parse_groups(text):
        if kind == "lu_table_template":
            index = re.search(r'index_1\s*\(\s*"([^"]+)"', text[start:end])
            if index:
                templates[argument] = [float(value) for value in index.group(1).split(",")]
    delays = {}
    for kind, argument, start, end in parse_groups(text):
        if kind != "pin":
            continue
        body = text[start:end]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}\s*\n", body, re.S):
            group = timing.group(1)
            kind_match = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group)
            if not kind_match:
                continue
            values = {}
            template = None
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r'\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"', group)
                if not table:
                    fail(f"{path}: {argument} {kind_match.group(1)}_clock_tree_path has no {edge} table")
                template = table.group(1)
                values[edge] = [float(value) for value in table.group(2).split(",")]
            if template not in templates:
                fail(f"{path}: template {template} has no index_1")
            entry = delays.setdefault(argument, {})
            entry[kind_match.group(1)] = values
            entry["slews"] = (templates[template][0], templates[template][-1])
    return delays


def chain_rows(path):
    """Each chain's length and the stagger groups that it passes, in shift order."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or not all(word.isdigit() for word in words[:3]):
            fail(f"{path}:{number}: not 'chain position group flop': {line.strip()}")
        chain, position, group = (int(word) for word in words[:3])
        chains.setdefault(chain, []).append((position, group))
    if sorted(chains) != list(range(16)):
        fail(f"{path}: chains {sorted(chains)}, against 0 to 15")
    rows = []
    for chain in sorted(chains):
        members = sorted(chains[chain])
        if [position for position, _ in members] != list(range(1, len(members) + 1)):
            fail(f"{path}: chain {chain} has gaps or repeats in its positions")
        groups = [members[0][1]]
        for _, group in members[1:]:
            if group != groups[-1]:
                groups.append(group)
        rows.append((chain, len(members), " to ".join(str(group) for group in groups), len(groups) - 1))
    return rows


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default="views")
    parser.add_argument("--output", default="doc/integration_tables.rst")
    parser.add_argument("--chains", required=True, help="the stitcher's chain map of the same layout")
    parser.add_argument("--layout", required=True, help="the run and commit that built the views, for the heading")
    arguments = parser.parse_args()

    lef = os.path.join(arguments.views, "hawkfish_dsc.lef")
    if not os.path.exists(lef):
        fail(f"no LEF abstract at {lef}")
    width, height, pins = read_lef(lef)
    libraries = sorted(glob.glob(os.path.join(arguments.views, "hawkfish_dsc_*.lib")))
    expected = ["func_slow", "func_typ", "func_fast", "shift_slow", "shift_fast"]
    found = [os.path.basename(path)[len("hawkfish_dsc_"):-len(".lib")] for path in libraries]
    if sorted(found) != sorted(expected):
        fail(f"views {found}, against {expected}")

    out = []
    out.append("..")
    out.append("   Generated by scripts/integration_tables.py (make integration-tables) from the")
    out.append("   views under views/. Not edited by hand.")
    out.append("")
    out.append("Integration tables")
    out.append("==================")
    out.append("")
    out.append(f"From the LEF and Liberty views of {arguments.layout}. The block is "
               f"{width:.2f} by {height:.2f} um; coordinates are in um from its lower left corner.")
    out.append("")
    out.append("Signal pins")
    out.append("-----------")
    out.append("")
    out.append("Each pin is one shape on the die edge. The place is the pin's centre along the")
    out.append("edge: x on the north and south edges, y on the east and west ones. A bus lists the")
    out.append("places of its first and last member; the LEF gives each pin's rectangle.")
    out.append("")
    rows = [(side, label, direction, layer, count, f"{first:.2f}", f"{last:.2f}")
            for side, _, label, direction, layer, count, first, last in pin_rows(width, height, pins)]
    out.append(rst_table(["side", "pins", "direction", "layer", "count", "from", "to"], rows))
    out.append("")
    out.append("Supply taps")
    out.append("-----------")
    out.append("")
    out.append("The centre and size of each supply pin shape, which the chip's grid must reach.")
    out.append("")
    rows = [(name, layer, f"{x:.2f}", f"{y:.2f}", f"{dx:.2f}", f"{dy:.2f}") for name, layer, x, y, dx, dy in supply_rows(pins)]
    out.append(rst_table(["net", "layer", "x", "y", "width", "height"], rows))
    out.append("")
    out.append("Clock insertion delays")
    out.append("----------------------")
    out.append("")
    out.append("The views' clock tree paths: from the clock port to the earliest (min) and latest (max)")
    out.append("register or macro clock pin, rising edge at the port, in ns, at the smallest and the largest")
    out.append("input transition of the view's table. The chip's tree balances against these.")
    out.append("")
    rows = []
    for view in expected:
        delays = insertion_delays(os.path.join(arguments.views, f"hawkfish_dsc_{view}.lib"))
        if not delays:
            fail(f"{view}: no clock tree paths")
        mode, corner = view.split("_")
        for clock in sorted(delays):
            entry = delays[clock]
            if "min" not in entry or "max" not in entry:
                fail(f"{view}: {clock} lacks a min or max clock tree path")
            low, high = entry["slews"]
            rows.append((mode, corner, clock,
                         f"{entry['min']['cell_rise'][0]:.3f} to {entry['max']['cell_rise'][0]:.3f}", f"{low:.2f}",
                         f"{entry['min']['cell_rise'][-1]:.3f} to {entry['max']['cell_rise'][-1]:.3f}", f"{high:.2f}"))
    out.append(rst_table(["mode", "corner", "clock", "min to max", "at slew", "min to max", "at slew"], rows))
    out.append("")
    out.append("Scan chains")
    out.append("-----------")
    out.append("")
    out.append("Each chain's flops and the stagger groups that it passes from scan_in to scan_out (the")
    out.append("pixel tree counts as group 3). Each change of group goes through a lockup latch, which")
    out.append("holds the bit over the launching clock's high phase and adds no shift cycle, so a chain")
    out.append("shifts in as many cycles as it has flops.")
    out.append("")
    out.append(rst_table(["chain", "flops", "groups", "lockup latches"], chain_rows(arguments.chains)))
    out.append("")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(out))
    print(f"integration tables: {len(pins)} pins, {len(rows)} clock rows written to {arguments.output}")


if __name__ == "__main__":
    main()
