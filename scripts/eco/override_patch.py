#!/usr/bin/env python3
"""Release 1.1's functional patch on release 1.0.1's routed netlist.

Reads the layout's netlist, the synthesized netlist of the patch logic (eco/release_1_1_patch.sv)
and the binding table (eco/release_1_1_patch.bind), which says where each port of the patch meets
the layout. Writes the patch as calls of the ECO stage's steps (flow/eco_patch_steps.tcl), the
patched netlist, and a report. Before writing, it simulates the patched netlist and the netlist
synthesized from release 1.1's RTL on the same random register values and compares every
register's data input, every output port and every macro input; any difference stops it. The
proof of equality is the equivalence check that follows (make functional-patch).
"""

import argparse
import re
import sys
from collections import defaultdict

from functional_patch import MASK, WIDTH, Netlist, analyse, plain, read_liberty, signatures


def expand(text):
    """'name[17:0]' -> the names of its bits from the first index to the last; 'name' -> [name]."""
    found = re.match(r"^(.*)\[(\d+):(\d+)\]$", text)
    if not found:
        return [text]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def read_bindings(path):
    ports = {}
    flops = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "flop":
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: flop NAME RTLNAME SIBLING")
            flops.append(tuple(fields[1:]))
            continue
        port, kind, target = fields[0], fields[1], fields[2]
        if kind not in ("net", "q", "d", "dold", "old", "drive", "load"):
            raise SystemExit(f"{path}:{number}: unknown kind {kind}")
        port_bits = expand(port)
        target_bits = expand(target) if kind in ("q", "d", "dold") else [target]
        if len(target_bits) == 1 and len(port_bits) > 1:
            raise SystemExit(f"{path}:{number}: {port} has {len(port_bits)} bits and {target} one")
        if len(target_bits) != len(port_bits):
            raise SystemExit(f"{path}:{number}: {port} and {target} differ in width")
        for port_bit, target_bit in zip(port_bits, target_bits):
            if port_bit in ports:
                raise SystemExit(f"{path}:{number}: {port_bit} is bound twice")
            ports[port_bit] = (kind, target_bit, number)
    return ports, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="netlist of release 1.0.1's routed layout")
    parser.add_argument("--patch", required=True, help="synthesized netlist of the patch logic")
    parser.add_argument("--bind", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.1's RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--verilog", required=True, help="the patched netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout_text = open(arguments.layout).read()
    layout = Netlist(arguments.layout)
    patch = Netlist(arguments.patch)
    new = Netlist(arguments.new)
    bindings, flop_rows = read_bindings(arguments.bind)
    report = open(arguments.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    layout_drivers, layout_loads = analyse(layout, cells)
    layout_nets = set(layout.inputs) | set(layout.outputs)
    for master, pins in layout.instances.values():
        layout_nets.update(pins.values())

    def register(base, netlist, what):
        found = [name for name, (master, pins) in netlist.instances.items()
                 if (name.startswith(base + "$") or name == base) and master in cells and cells[master]["sequential"]]
        if len(found) != 1:
            raise SystemExit(f"{what}: {len(found)} registers named {base}")
        return found[0]

    def output_pin(master):
        return [p for p, (d, f) in cells[master]["pins"].items() if d == "output"]

    # ports of the patch, bit by bit
    patch_inputs = set(patch.inputs)
    patch_outputs = set(patch.outputs)
    for port in list(bindings):
        if port not in patch_inputs and port not in patch_outputs:
            raise SystemExit(f"{arguments.bind}:{bindings[port][2]}: the patch has no port {port}")
    unbound = sorted(p for p in patch_inputs - set(bindings) if p not in ("clk", "rst_n"))
    if unbound:
        raise SystemExit(f"inputs of the patch that the binding leaves open: {unbound[:8]}")

    edits = []          # (instance, pin, new net): reconnections of layout cells
    new_cells = []      # (name, master, {pin: net})
    net_of_port = {}    # patch port bit -> net in the patched layout
    inverters = {}
    drive_targets = {}

    def layout_net(name):
        if name not in layout_nets:
            raise SystemExit(f"the layout has no net {name}")
        return name

    def positive(target):
        if not target.startswith("~"):
            return layout_net(target)
        name = layout_net(target[1:])
        if name not in inverters:
            inverter = f"eco_inv_{len(inverters) + 1}"
            inverters[name] = f"{inverter}_y"
            new_cells.append((inverter, "sg13g2_inv_1", {"A": name, "Y": f"{inverter}_y"}))
        return inverters[name]

    moved = {}

    def move_driver(net):
        # the layout's driver of net now drives eco_old_<net>, which the patch reads
        if net not in moved:
            if net not in layout_drivers:
                raise SystemExit(f"the layout's net {net} has no driver to move")
            instance, pin = layout_drivers[net]
            moved[net] = f"eco_old_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
            edits.append((instance, pin, moved[net]))
        return moved[net]

    for port, (kind, target, number) in sorted(bindings.items()):
        if kind in ("net",):
            net_of_port[port] = positive(target)
        elif kind == "q":
            instance = register(target, layout, f"{arguments.bind}:{number}")
            net_of_port[port] = layout.instances[instance][1]["Q"]
        elif kind == "dold":
            instance = register(target, layout, f"{arguments.bind}:{number}")
            net_of_port[port] = layout.instances[instance][1]["D"]
        elif kind == "old":
            net_of_port[port] = move_driver(layout_net(target))
    for port, (kind, target, number) in sorted(bindings.items()):
        if kind == "drive":
            move_driver(layout_net(target))
            net_of_port[port] = target
            drive_targets[target] = port
        elif kind == "d":
            instance = register(target, layout, f"{arguments.bind}:{number}")
            net = f"eco_d_{len(edits) + 1}"
            edits.append((instance, "D", net))
            net_of_port[port] = net
        elif kind == "load":
            instance, pin = target.split("/")
            if instance not in layout.instances or pin not in layout.instances[instance][1]:
                raise SystemExit(f"{arguments.bind}:{number}: the layout has no pin {target}")
            net = f"eco_l_{len(edits) + 1}"
            edits.append((instance, pin, net))
            net_of_port[port] = net
    for net in moved:
        if net not in drive_targets:
            raise SystemExit(f"the patch reads the old value of {net} but does not drive it")

    # registers of the patch: names of release 1.1's RTL, clock and reset of a sibling in the layout
    flop_of = {}
    for patch_base, rtl_base, sibling_base in flop_rows:
        patch_name = register(patch_base, patch, "patch")
        rtl_name = register(rtl_base, new, "release 1.1's netlist")
        sibling = register(sibling_base, layout, "layout")
        flop_of[patch_name] = (rtl_name, rtl_base, sibling)
    patch_registers = [n for n, (m, p) in patch.instances.items() if m in cells and cells[m]["sequential"]]
    missing = sorted(set(patch_registers) - set(flop_of))
    if missing:
        raise SystemExit(f"registers of the patch without a flop row: {missing[:5]}")

    # the patch's own nets
    net_map = {}
    for port, net in net_of_port.items():
        net_map[port] = net

    def mapped(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"the patch netlist has a constant on a pin ({net}); a tie cell is expected")
        if net in net_map:
            return net_map[net]
        if net in patch_inputs or net in ("clk", "rst_n"):
            raise SystemExit(f"patch input {net} is used but not bound")
        if net in patch_outputs:
            # an output that the binding leaves open stays inside the patch
            net_map[net] = "eco_p_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
            return net_map[net]
        net_map[net] = "eco_p_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        return net_map[net]

    for name, (rtl_name, rtl_base, sibling) in flop_of.items():
        master, pins = patch.instances[name]
        net_map[pins["Q"]] = rtl_base

    flops = []
    clock_roots = {}
    for name, (rtl_name, rtl_base, sibling) in sorted(flop_of.items()):
        master, pins = patch.instances[name]
        sibling_pins = layout.instances[sibling][1]
        clock_net = sibling_pins["CLK"]
        driver = layout_drivers.get(clock_net)
        root = re.match(r"clkbuf_leaf_\d+_(.+)$", driver[0]) if driver else None
        if not root:
            raise SystemExit(f"the clock of {sibling} does not come from a leaf buffer of the tree")
        connections = {"Q": mapped(pins["Q"]), "D": mapped(pins["D"])}
        if pins.get("CLK") != "clk":
            raise SystemExit(f"{name} is not clocked by the patch's clk")
        reset = pins.get("RESET_B")
        if reset == "rst_n":
            connections["RESET_B"] = sibling_pins["RESET_B"]
        else:
            connections["RESET_B"] = mapped(reset)
        flops.append((rtl_name, master, connections, root.group(1), clock_net))

    for name, (master, pins) in sorted(patch.instances.items()):
        if name in flop_of:
            continue
        if master not in cells:
            raise SystemExit(f"the patch holds {master}, which is no standard cell")
        new_cells.append((f"eco_p_{re.sub(r'[^A-Za-z0-9_]', '_', name)}", master,
                          {pin: mapped(net) for pin, net in pins.items()}))

    # every output of the patch that the binding names must be driven inside it
    patch_drivers, patch_loads = analyse(patch, cells)
    for port in sorted(patch_outputs & set(bindings)):
        if port not in patch_drivers:
            raise SystemExit(f"patch output {port} has no driver of its own (a constant or a feed-through)")

    # --- the patched netlist, as the simulation and the equivalence check read it
    spans = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", layout_text, re.M | re.S):
        spans[plain(match.group(2))] = (match.start(3), match.end(3))
    by_instance = defaultdict(dict)
    for instance, pin, net in edits:
        by_instance[instance][pin] = net

    def verilog_name(net):
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else f"\\{net} "

    pieces = []
    position = 0
    for instance in sorted(by_instance, key=lambda n: spans[n][0]):
        start, end = spans[instance]
        body = layout_text[start:end]
        for pin, net in by_instance[instance].items():
            body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}({verilog_name(net)})", body)
            if count != 1:
                raise SystemExit(f"pin {instance}/{pin} found {count} times in the layout's netlist")
        pieces.append(layout_text[position:start])
        pieces.append(body)
        position = end
    pieces.append(layout_text[position:])
    text = "".join(pieces)
    new_nets = set()
    for instance, pin, net in edits:
        new_nets.add(net)
    for name, master, pins in new_cells:
        new_nets.update(pins.values())
    for rtl_name, master, connections, root, clock_net in flops:
        new_nets.update(connections.values())
    new_nets -= layout_nets
    declarations = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(new_nets))
    instances = []
    for name, master, pins in new_cells:
        instances.append(f"  {master} {name} (" + ", ".join(f".{p}({verilog_name(n)})" for p, n in sorted(pins.items())) + ");\n")
    for rtl_name, master, connections, root, clock_net in flops:
        pins = dict(connections)
        pins["CLK"] = clock_net
        instances.append(f"  {master} {verilog_name(rtl_name)} (" +
                         ", ".join(f".{p}({verilog_name(n)})" for p, n in sorted(pins.items())) + ");\n")
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(instances) + text[end:]
    open(arguments.verilog, "w").write(text)

    # --- the patch file of the ECO stage
    def tcl_word(value):
        return "{" + value + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# generated by scripts/eco/override_patch.py from eco/release_1_1_patch.sv and eco/release_1_1_patch.bind\n")
        for rtl_name, master, connections, root, clock_net in flops:
            out.write(f"eco_output {tcl_word(connections['Q'])}\n")
        for instance, pin, net in edits:
            if net.startswith("eco_old_"):
                out.write(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(net)}\n")
        for name, master, pins in new_cells:
            out.write(f"eco_cell {tcl_word(name)} {master} {{" +
                      " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(pins.items())) + "}\n")
        for rtl_name, master, connections, root, clock_net in flops:
            out.write(f"eco_flop {tcl_word(rtl_name)} {master} {{Q output {tcl_word(connections['Q'])} "
                      f"CLK clock {tcl_word(root)} D net {tcl_word(connections['D'])} "
                      f"RESET_B net {tcl_word(connections['RESET_B'])}}}\n")
        for instance, pin, net in edits:
            if not net.startswith("eco_old_"):
                out.write(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(net)}\n")

    say(f"patch: {len(new_cells)} gates ({len(inverters)} inverters for complement nets), {len(flops)} flops, "
        f"{len(edits)} pins of the layout reconnected ({len(moved)} drivers moved to the patch's inputs)")

    # --- simulation of both netlists on the same register values
    patched = Netlist(arguments.verilog)
    checks(patched, new, cells, arguments.seed, say)


def checks(patched, new, cells, seed, say):
    import random
    generator = random.Random(seed)
    quarter = WIDTH // 4
    by_index = [generator.getrandbits(quarter) for index in range(64)]
    boundary = {}

    # Random registers make a comparison of two counters true once in thousands: registers that
    # the writer compares take their partner's value, so that its branches are taken.
    aliases = [(r"u_lines\.input_line\[", "u_lines.write_line["), (r"u_lines\.write_current$", "u_lines.write_busy"),
               (r"u_lines\.seen_failure_word\[", "u_input.failure_word["),
               (r"u_lines\.seen_failure_valid$", "u_input.failure_valid")]

    def value(key):
        key = re.sub(r"\$\w+(/\w+)$", r"\1", key)
        base, pin = (key.rsplit("/", 1) + [""])[:2]
        if re.search(r"u_lines\.write_complete$", base):
            return MASK ^ raw(base.replace("write_complete", "write_busy") + "/" + pin)
        for pattern, replacement in aliases:
            if re.search(pattern, base):
                return raw(re.sub(pattern, replacement, base) + "/" + pin)
        return raw(key)

    def raw(key):
        if key not in boundary:
            found = re.search(r"\[(\d+)\](?:/\w+)?$", key)
            index = int(found.group(1)) % 64 if found else 0
            shared = by_index[index]
            flips = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            inverted = shared ^ (((1 << quarter) - 1) if generator.getrandbits(1) else 0)
            boundary[key] = (generator.getrandbits(quarter) | shared << quarter | (shared ^ flips) << (2 * quarter)
                             | inverted << (3 * quarter))
        return boundary[key]

    held = {"scan_enable": 0, "test_mode": 0}
    patched_drivers, patched_loads = analyse(patched, cells)
    new_drivers, new_loads = analyse(new, cells)
    patched_value = signatures(patched, cells, patched_drivers, value, overrides=held)
    new_value = signatures(new, cells, new_drivers, value, overrides=held)

    differences = []
    compared = 0
    for name, (master, pins) in new.instances.items():
        if master in cells and not cells[master]["sequential"]:
            continue
        if name not in patched.instances:
            differences.append(f"{name}: not in the patched netlist")
            continue
        patched_pins = patched.instances[name][1]
        for pin, net in pins.items():
            if master in cells:
                if cells[master]["pins"].get(pin, ("",))[0] != "input" or pin == "CLK":
                    continue
            elif net not in new_drivers and net not in new.inputs:
                continue
            if pin not in patched_pins:
                differences.append(f"{name}/{pin}: no such pin in the patched netlist")
                continue
            compared += 1
            if new_value(net) != patched_value(patched_pins[pin]):
                differences.append(f"{name}/{pin}")
    for port in new.outputs:
        compared += 1
        if port in patched.outputs and new_value(port) != patched_value(port):
            differences.append(f"output {port}")
    say(f"simulation: {compared} register, macro and port inputs compared on {WIDTH} patterns, "
        f"{len(differences)} differ")
    for line in differences[:60]:
        say(f"  differs: {line}")
    if differences:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
