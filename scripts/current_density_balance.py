import bisect
import collections
import os
import sys

import odb

# the solver's supply, which turns an instance's power into its current
SUPPLY = 1.2
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BIN = 4000
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


def fail(message):
    print(f"BALANCE FAIL: {message}")
    sys.exit(1)


def place(x, y):
    return f"({x / 1000:.2f}, {y / 1000:.2f})"


def milliamps(current):
    return f"{current * 1e3:.4f} mA"


# layout
for name in ("FLOW_HOME", "PDK_ROOT", "DENSITY_DEF", "DENSITY_CURRENTS", "DENSITY_LOADS", "DENSITY_RAILS",
             "DENSITY_WORKLOAD"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
layout = os.environ["DENSITY_DEF"]
currents = os.environ["DENSITY_CURRENTS"]
loads_file = os.environ["DENSITY_LOADS"]
rails_file = os.environ["DENSITY_RAILS"]
workload = os.environ["DENSITY_WORKLOAD"]
for path in (layout, loads_file):
    if not os.path.exists(path):
        fail(f"no file {path}")

database = odb.dbDatabase.create()
odb.read_lef(database, platform + "/lef/sg13g2_tech.lef")
odb.read_lef(database, platform + "/lef/sg13g2_stdcell.lef")
for macro in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
    odb.read_lef(database, f"{kit}/sg13g2_sram/lef/{macro}.lef")
odb.read_def(database.getTech(), layout)
block = database.getChip().getBlock()
if block.getDbUnitsPerMicron() != 1000:
    fail("the layout is not in 1000 units a micron")
metal1 = database.getTech().findLayer("Metal1")
sheet = metal1.getResistance()
if sheet <= 0:
    fail("the technology LEF gives Metal1 no sheet resistance")
print(f"BALANCE {workload}: Metal1 {sheet} ohm a square from the technology LEF, loads from {loads_file}")

# instance loads
loads = {}
with open(loads_file) as channel:
    header = channel.readline().rstrip("\n").split("\t")
    if header[0] != "instance" or header[-1] != "total_w":
        fail(f"unknown header in {loads_file}: {header}")
    for line in channel:
        fields = line.rstrip("\n").split("\t")
        try:
            loads[fields[0]] = max(float(fields[-1]), 0.0) / SUPPLY
        except (ValueError, IndexError):
            fail(f"unparsed line in {loads_file}: {line.strip()}")


def load_of(inst):
    name = inst.getName().replace("\\", "")
    if name not in loads:
        fail(f"no load for {name} in {loads_file}")
    return loads[name]


def add_box(bins, layer, x0, y0, x1, y1, item):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            bins[layer, bx, by].append((x0, y0, x1, y1, item))


def covering(bins, layer, x, y):
    return [box[4] for box in bins.get((layer, x // BIN, y // BIN), ())
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


class Rail:
    def __init__(self, y, width):
        self.y = y
        self.width = width
        self.stacks = []
        self.samples = []
        self.edges = []
        self.spans = {}

    # The rail's own metal between its two via stacks, at the voltages that the solver found there.
    # With the loads of the span drawn anywhere along it, no point of a uniform rail carries more
    # than the through current plus every load of the span.
    def span(self, x):
        index = bisect.bisect_left(self.stacks, x)
        if index == 0 or index == len(self.stacks):
            return None
        west, east = self.stacks[index - 1], self.stacks[index]
        if west in self.spans:
            return self.spans[west]
        positions = [sample[0] for sample in self.samples]

        def voltage(at):
            found = bisect.bisect_left(positions, at)
            if found == 0:
                return self.samples[0][1]
            if found == len(positions):
                return self.samples[-1][1]
            (xa, va, _), (xb, vb, _) = self.samples[found - 1], self.samples[found]
            return va if xb == xa else va + (vb - va) * (at - xa) / (xb - xa)

        inside = [sample for sample in self.samples if west <= sample[0] <= east]
        if not inside:
            self.spans[west] = None
            return None
        difference = abs(voltage(west) - voltage(east))
        resistance = sheet * (east - west) / self.width
        load = sum(sample[2] for sample in inside)
        rail_edges = [edge[2] for edge in self.edges if west <= edge[0] and edge[1] <= east]
        result = (west, east, difference, resistance, load, difference / resistance + load,
                  max(rail_edges, default=0.0))
        self.spans[west] = result
        return result


figures = open(rails_file + ".tmp", "w")
figures.write(CURRENT_HEADER + ",Imbalance,Second,Rail width,Rail Y,Stack west X,Stack east X,"
              "Voltage difference,Resistance,Loads,Rail edges,Net\n")
failures = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"the layout has no net {net_name}")

    # taps, rails and the via stacks on them
    taps = []
    terminal = block.findBTerm(net_name)
    for pin in terminal.getBPins() if terminal else []:
        for box in pin.getBoxes():
            taps.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not taps:
        fail(f"{net_name} has no pins, so its taps are unknown")
    rails = {}
    stacks = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() == "Metal1":
                    stacks.append(box.getViaXY())
            elif box.getTechLayer().getName() == "Metal1" and box.getDX() > box.getDY():
                middle = (box.yMin() + box.yMax()) // 2
                rails.setdefault(middle, Rail(middle, box.getDY()))
    if not rails:
        fail(f"{net_name} has no Metal1 rails")
    rail_rows = sorted(rails)

    def rail_at(y):
        index = bisect.bisect_left(rail_rows, y)
        near = [rail_rows[i] for i in (index - 1, index) if 0 <= i < len(rail_rows)]
        best = min(near, key=lambda row: abs(row - y))
        return rails[best] if abs(best - y) <= 1500 else None

    for x, y in stacks:
        rail = rail_at(y)
        if rail is not None and abs(rail.y - y) <= rail.width // 2:
            rail.stacks.append(x)
    for rail in rails.values():
        rail.stacks.sort()

    # supply pin shapes of cells and macros
    pins = collections.defaultdict(list)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        origin = inst.getOrigin()
        orient = inst.getOrient()
        if orient not in ORIENTATIONS:
            fail(f"{inst.getName()} has an unknown orientation {orient}")
        owner = (inst.getName(), load_of(inst), inst.getMaster().getType() == "BLOCK")
        for mpin in iterm.getMTerm().getMPins():
            for part in mpin.getGeometry():
                if part.isVia() or part.getTechLayer() is None:
                    continue
                corners = [ORIENTATIONS[orient](x, y) for x, y in ((part.xMin(), part.yMin()), (part.xMax(), part.yMax()))]
                xs = sorted(origin[0] + corner[0] for corner in corners)
                ys = sorted(origin[1] + corner[1] for corner in corners)
                add_box(pins, part.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1], owner)

    # voltage samples on the rails: every cell's supply pin
    macros = {inst.getName() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
    voltage_file = f"{currents}/{net_name}.voltage.csv"
    if not os.path.exists(voltage_file):
        fail(f"no voltages for {net_name} at {voltage_file}")
    samples = 0
    with open(voltage_file) as channel:
        if channel.readline().rstrip("\n") != VOLTAGE_HEADER:
            fail(f"unknown header in {voltage_file}")
        for line in channel:
            fields = line.rstrip("\n").split(",")
            try:
                x, y, volts = round(float(fields[3]) * 1000), round(float(fields[4]) * 1000), float(fields[5])
            except (ValueError, IndexError):
                fail(f"unparsed line in {voltage_file}: {line.strip()}")
            if fields[0] in macros:
                continue
            rail = rail_at(y)
            if rail is not None:
                rail.samples.append((x, volts, loads.get(fields[0].replace("\\", ""), 0.0)))
                samples += 1
    for rail in rails.values():
        rail.samples.sort()

    # edges, and each node's largest current and sum
    current_file = f"{currents}/{net_name}.current.csv"
    if not os.path.exists(current_file):
        fail(f"no currents for {net_name} at {current_file}")
    node_index = {}
    nodes = []
    largest = []
    total = []
    edges = []
    with open(current_file) as channel:
        if channel.readline().rstrip("\n") != CURRENT_HEADER:
            fail(f"unknown header in {current_file}")
        for line in channel:
            fields = line.rstrip("\n").split(",")
            try:
                current = abs(float(fields[6]))
                ends = []
                for layer, x, y in (fields[0:3], fields[3:6]):
                    key = (layer, x, y)
                    if key not in node_index:
                        node_index[key] = len(nodes)
                        nodes.append((layer, round(float(x) * 1000), round(float(y) * 1000)))
                        largest.append(0.0)
                        total.append(0.0)
                    ends.append(node_index[key])
            except (ValueError, IndexError):
                fail(f"unparsed line in {current_file}: {line.strip()}")
            for end in ends:
                total[end] += current
                largest[end] = max(largest[end], current)
            edges.append((ends[0], ends[1], current, ",".join(fields[0:6])))
    if not edges:
        fail(f"{current_file} holds no currents")

    # Kirchhoff's law at each node: the largest current can be no more than the rest and the load drawn
    # there together. The file keeps four digits, so two parts in a thousand of the node's sum is noise.
    imbalance = [0.0] * len(nodes)
    owners = [None] * len(nodes)
    tap_nodes = 0
    pin_nodes = []
    grid_nodes = []
    for index, (layer, x, y) in enumerate(nodes):
        if any(tap[0] == layer and tap[1] <= x <= tap[3] and tap[2] <= y <= tap[4] for tap in taps):
            tap_nodes += 1
            continue
        found = covering(pins, layer, x, y)
        allowance = sum(owner[1] for owner in found)
        excess = 2 * largest[index] - total[index] - allowance
        if excess <= 2e-3 * total[index] + 1e-9:
            continue
        imbalance[index] = excess
        owners[index] = found
        (pin_nodes if found else grid_nodes).append(index)

    # every current that crosses a tap's edge, against every load of the rail
    tap_current = 0.0
    for node0, node1, current, key in edges:
        inside = [any(tap[0] == nodes[n][0] and tap[1] <= nodes[n][1] <= tap[3] and tap[2] <= nodes[n][2] <= tap[4]
                      for tap in taps) for n in (node0, node1)]
        if inside[0] != inside[1]:
            tap_current += current
    drawn = sum(loads.get(name.replace("\\", ""), 0.0) for name in {iterm.getInst().getName() for iterm in net.getITerms()})
    print(f"BALANCE {net_name}: {len(nodes)} nodes, {len(edges)} edges, {samples} voltage samples on "
          f"{len(rails)} rails; the taps pass {milliamps(tap_current)} and the instances draw {milliamps(drawn)}")
    if abs(tap_current - drawn) > 0.01 * drawn:
        failures.append(f"{net_name} taps pass {milliamps(tap_current)} for a load of {milliamps(drawn)}")

    macro_nodes = [index for index in pin_nodes if any(owner[2] for owner in owners[index])]
    print(f"BALANCE {net_name}: {len(pin_nodes)} nodes out of balance inside supply pins ({len(macro_nodes)} of "
          f"them on SRAM pins), {len(grid_nodes)} on the grid's own shapes, {tap_nodes} tap nodes not tested")
    for index in sorted(pin_nodes, key=lambda n: -imbalance[n])[:5]:
        layer, x, y = nodes[index]
        names = " ".join(sorted({owner[0] for owner in owners[index]}))
        print(f"BALANCE {net_name} pin node {layer} {place(x, y)}: largest {milliamps(largest[index])}, the rest "
              f"{milliamps(total[index] - largest[index])}, {milliamps(imbalance[index])} unaccounted, in the pin of {names}")
    for index in sorted(grid_nodes, key=lambda n: -imbalance[n])[:20]:
        layer, x, y = nodes[index]
        print(f"BALANCE {net_name} UNBALANCED {layer} {place(x, y)}: largest {milliamps(largest[index])}, the rest "
              f"{milliamps(total[index] - largest[index])}, {milliamps(imbalance[index])} unaccounted, no pin or tap there")
    if grid_nodes:
        failures.append(f"{net_name}: {len(grid_nodes)} nodes of the grid's own shapes out of balance")

    # the rails' own edges, for the span figures
    for node0, node1, current, key in edges:
        (layer0, x0, y0), (layer1, x1, y1) = nodes[node0], nodes[node1]
        if layer0 == layer1 == "Metal1" and y0 == y1 and y0 in rails:
            rails[y0].edges.append((min(x0, x1), max(x0, x1), current))

    # second computation on Metal1 edges at unbalanced nodes
    written = 0
    missing = 0
    first = ""
    for node0, node1, current, key in edges:
        (layer0, x0, y0), (layer1, x1, y1) = nodes[node0], nodes[node1]
        if layer0 != "Metal1" or layer1 != "Metal1" or not (imbalance[node0] or imbalance[node1]):
            continue
        rail = rail_at((y0 + y1) // 2)
        result = rail.span((x0 + x1) // 2) if rail is not None else None
        if result is None:
            missing += 1
            first = first or key
            continue
        west, east, difference, resistance, load, figure, rail_edges = result
        figures.write(f"{key},{current:.4e},{max(imbalance[node0], imbalance[node1]):.4e},{figure:.4e},"
                      f"{rail.width / 1000:.3f},{rail.y / 1000:.3f},{west / 1000:.3f},{east / 1000:.3f},"
                      f"{difference:.4e},{resistance:.4f},{load:.4e},{rail_edges:.4e},{net_name}\n")
        written += 1
    print(f"BALANCE {net_name}: {written} Metal1 edges at unbalanced nodes have a rail figure, "
          f"{missing} lie on no rail between two via stacks" + (f" (first: {first})" if missing else ""))

figures.close()
os.replace(rails_file + ".tmp", rails_file)
for failure in failures:
    print(f"BALANCE FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"BALANCE PASS: the {workload} currents balance at every node of the grid's own shapes; "
      f"the nodes out of balance lie inside supply pins")
