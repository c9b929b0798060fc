#!/usr/bin/env python3

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
HASHES = 16
MASK = (1 << WIDTH) - 1


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            direction = re.search(r"direction : \"?(\w+)", pin.group(2))
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        sequential = bool(re.search(r"\n    (ff|latch|statetable) ", body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    # Liberty: ! or ' not, * or space and, + or |, ^ xor; the names are the cell's input pins
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+|^&']|[01]", expression)
    out = []
    for token in tokens:
        if token == "!":
            out.append("MASK ^ ")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "'":
            raise ValueError("postfix negation in " + expression)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in "()":
            out.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"{token} is no input in {expression}")
            out.append(f"v[{token!r}]")
    # not binds tighter than and/or in Liberty: wrap each negated operand
    source = "".join(out)
    source = re.sub(r"MASK \^ (v\['\w+'\])", r"(MASK ^ \1)", source)
    return eval("lambda v, MASK=MASK: " + fix_not(source))


def fix_not(source):
    # turns 'MASK ^ (' groups into '(MASK ^ (...))' so that the negation covers its parenthesis only
    result = ""
    index = 0
    while index < len(source):
        if source.startswith("MASK ^ (", index):
            depth = 0
            end = index + len("MASK ^ ")
            for position in range(end, len(source)):
                if source[position] == "(":
                    depth += 1
                elif source[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            inner = fix_not(source[end + 1:position])
            result += f"(MASK ^ ({inner}))"
            index = position + 1
        else:
            result += source[index]
            index += 1
    return result


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)", body):
                pins[pin] = plain(net)
            for pin, members in re.findall(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
                bits = [plain(member) for member in re.findall(r"\\\S+\s|[^,\s]+", members)]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            self.instances[plain(name)] = (master, pins)
        assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M)
        if assigns:
            raise SystemExit(f"{path}: assign statements are not handled ({len(assigns)})")


def analyse(netlist, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            # a macro's outputs stay undriven here, so that they are boundary values like a register's
            if cell is None:
                if re.match(r"[AB]_DOUT", pin):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
                continue
            direction = cell["pins"][pin][0] if pin in cell["pins"] else "output"
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def signatures(netlist, cells, drivers, boundary_value, overrides=None):
    values = dict(overrides or {})
    functions = {}

    def value(net):
        if net in values:
            return values[net]
        opened = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = MASK
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = boundary_value(current)
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            # registers, latches and macros are keyed by their instance and pin, since the name
            # of the net at their output is not kept between two syntheses
            if cell is None or cell["sequential"] or cell["pins"].get(pin, ("", None))[1] is None:
                values[current] = boundary_value(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = [p for p, (d, f) in cell["pins"].items() if d == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in values]
            if missing:
                if current in opened:
                    path = [n for n in stack if n in opened]
                    start = path.index(current) if current in path else 0
                    loop = [f"{n} ({netlist.instances[drivers[n][0]][0]} {drivers[n][0]})" for n in path[start:]]
                    raise SystemExit(f"combinational loop through {current}: " + " <- ".join(loop[-12:]))
                opened.add(current)
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cell["pins"][pin][1], inputs)
            values[current] = functions[key]({p: values.get(pins.get(p, "1'b0"), 0) for p in inputs}) & MASK
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the standard cells; a master not in it is a macro")
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dump", help="the patched netlist as the simulation sees it, for comparison")
    parser.add_argument("--solvers", type=int, default=8, help="solver runs side by side")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    layout_nets = set()
    for master, pins in layout.instances.values():
        layout_nets.update(pins.values())
    layout_nets.update(layout.inputs)
    layout_nets.update(layout.outputs)

    # Independent random values almost never make two registers equal, so that comparisons of
    # counters and pointers would look constant. A quarter of the patterns are fully random; in the
    # others every boundary bit takes the pattern's value for its bit index, in the third quarter
    # with one bit in eight flipped and in the last with the whole word inverted at random.
    generator = random.Random(arguments.seed)
    quarter = WIDTH // 4
    by_index = [generator.getrandbits(quarter) for index in range(64)]
    boundary = {}

    def boundary_value(key):
        if key not in boundary:
            found = re.search(r"\[(\d+)\](?:\$\w+)?(?:/\w+)?$", key)
            index = int(found.group(1)) % 64 if found else 0
            shared = by_index[index]
            flips = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            inverted = shared ^ (((1 << quarter) - 1) if generator.getrandbits(1) else 0)
            boundary[key] = (generator.getrandbits(quarter) | shared << quarter | (shared ^ flips) << (2 * quarter)
                             | inverted << (3 * quarter))
        return boundary[key]

    base_drivers, base_loads = analyse(base, cells)
    new_drivers, new_loads = analyse(new, cells)
    base_value = signatures(base, cells, base_drivers, boundary_value)
    new_value = signatures(new, cells, new_drivers, boundary_value)

    report = open(arguments.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # registers and their data inputs
    def sequential(netlist):
        return {name: (master, pins) for name, (master, pins) in netlist.instances.items()
                if master in cells and cells[master]["sequential"]}

    base_registers = sequential(base)
    new_registers = sequential(new)

    # A net that depends on a new register is new logic, however rarely its value differs from an
    # old net's under random inputs.
    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            driver = new_drivers.get(current)
            if driver is None:
                tainted[current] = False
                stack.pop()
                continue
            name, pin = driver
            master, pins = new.instances[name]
            if master not in cells or name in new_registers:
                tainted[current] = name in new_registers and name not in base_registers
                stack.pop()
                continue
            inputs = [pins[p] for p, (d, f) in cells[master]["pins"].items() if d == "input" and p in pins]
            missing = [n for n in inputs if n not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[current] = any(tainted[n] for n in inputs)
            stack.pop()
        return tainted[net]
    # The layout's own sequential cells (the scan chains' lockup latches) have no RTL counterpart.
    removed = sorted(name for name in set(base_registers) - set(new_registers) if not name.startswith("scan_lockup_"))
    if removed:
        raise SystemExit(f"registers removed by the new RTL are not handled: {removed[:5]}")
    added = sorted(set(new_registers) - set(base_registers))
    changed = []
    for name, (master, pins) in new_registers.items():
        if name in added:
            continue
        base_master, base_pins = base_registers[name]
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] != "input":
                continue
            if pin not in base_pins:
                raise SystemExit(f"{name}/{pin} is new")
            if new_value(net) != base_value(base_pins[pin]) or is_tainted(net):
                if pin != "D":
                    raise SystemExit(f"{name}/{pin} changed its function; only data inputs are patched")
                changed.append(name)

    macros_changed = []
    for name, (master, pins) in new.instances.items():
        if master in cells:
            continue
        base_master, base_pins = base.instances[name]
        for pin, net in pins.items():
            if pin in base_pins and net in new_loads and new_value(net) != base_value(base_pins[pin]):
                macros_changed.append(f"{name}/{pin}")
    if macros_changed:
        raise SystemExit(f"macro inputs changed: {macros_changed[:5]}")
    outputs_changed = [port for port in new.outputs if new_value(port) != base_value(port) or is_tainted(port)]

    say(f"registers: {len(new_registers)} in the new netlist, {len(added)} added, {len(changed)} with a new data input")

    # With the new registers at 0 the new logic behaves as the old. A tainted net whose value then
    # equals old nets' is their new version: the layout keeps those nets and their loads, and only
    # their drivers change, by new inputs on the same kind of gate or by a new gate in its place.
    def zero_for_new(key):
        name = key.split("/")[0]
        return 0 if name in new_registers and name not in base_registers else boundary_value(key)

    new0_value = signatures(new, cells, new_drivers, zero_for_new)

    def family(master):
        return re.sub(r"_\d+$", "", master)

    def buffered(netlist, drivers, net):
        driver = drivers.get(net)
        return driver is not None and netlist.instances[driver[0]][0].startswith("sg13g2_buf_")

    def root(netlist, drivers, net):
        while buffered(netlist, drivers, net):
            name, pin = drivers[net]
            net = netlist.instances[name][1]["A"]
        return net

    old_by_signature = defaultdict(list)
    for net, (name, pin) in base_drivers.items():
        master = base.instances[name][0]
        if net in layout_nets and name not in base_registers and master in cells and name in layout.instances \
                and not buffered(base, base_drivers, net):
            old_by_signature[base_value(net)].append(net)


    # A version must also reach mostly the same registers, ports and macro pins, so that a small
    # function that the change happens to share with an unrelated old net is not taken for it. The
    # sets are compared by their minimum hashes, whose share of equal entries estimates the overlap.
    hashes = {}
    none = (1 << 64,) * HASHES

    def key_hash(key):
        if key not in hashes:
            hashes[key] = tuple(random.Random(f"{arguments.seed}:{key}:{k}").getrandbits(64) for k in range(HASHES))
        return hashes[key]

    def reach(netlist, loads, registers, skip):
        memo = {}

        def outputs_of(current):
            parts = [key_hash("port:" + current)] if current in netlist.outputs else []
            following = []
            for name, pin in loads.get(current, []):
                master, pins = netlist.instances[name]
                if master not in cells:
                    parts.append(key_hash(f"{name}/{pin}"))
                elif name in registers:
                    if name not in skip:
                        parts.append(key_hash(name))
                else:
                    for out_pin, (direction, function) in cells[master]["pins"].items():
                        if direction == "output" and out_pin in pins:
                            following.append(pins[out_pin])
            return parts, following

        def value(net):
            stack = [(net, False)]
            open_nets = set()
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                parts, following = outputs_of(current)
                if not expanded:
                    open_nets.add(current)
                    stack.append((current, True))
                    stack.extend((n, False) for n in following if n not in memo and n not in open_nets)
                    continue
                parts += [memo.get(n, none) for n in following]
                memo[current] = tuple(min(part[k] for part in parts) for k in range(HASHES)) if parts else none
                open_nets.discard(current)
            return memo[net]

        return value

    new_reach = reach(new, new_loads, new_registers, set(added))
    base_reach = reach(base, base_loads, base_registers, set())

    def similar(first, second):
        if first == none or second == none:
            return False
        return sum(a == b for a, b in zip(first, second)) >= HASHES // 2

    def genuine(net, olds):
        # synthesis may have built a function more than once, each copy for part of its loads:
        # the copies together are the version
        union = tuple(min(values) for values in zip(*[base_reach(old) for old in olds]))
        return similar(union, new_reach(net))

    def input_pins(master, pins):
        return [p for p, (d, f) in cells[master]["pins"].items() if d == "input" and p in pins]

    def output_pin(master, pins):
        return [p for p, (d, f) in cells[master]["pins"].items() if d == "output" and p in pins][0]

    # Rare values are proved: the cones of both nets, down to the same boundary, go to the SMT
    # solver, which must show that they never differ.
    def smt_function(expression, inputs):
        tokens = re.findall(r"[A-Za-z_]\w*|[!()*+|^&]|[01]", expression)
        position = 0

        def parse_or():
            nonlocal position
            terms = [parse_xor()]
            while position < len(tokens) and tokens[position] in ("+", "|"):
                position += 1
                terms.append(parse_xor())
            return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

        def parse_xor():
            nonlocal position
            terms = [parse_and()]
            while position < len(tokens) and tokens[position] == "^":
                position += 1
                terms.append(parse_and())
            return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

        def parse_and():
            nonlocal position
            terms = [parse_not()]
            while position < len(tokens) and tokens[position] in ("*", "&"):
                position += 1
                terms.append(parse_not())
            return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

        def parse_not():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return "(not " + parse_not() + ")"
            if token == "(":
                inner = parse_or()
                position += 1
                return inner
            if token == "1":
                return "true"
            if token == "0":
                return "false"
            return "{" + token + "}"

        return parse_or()

    # Most matches are the same gates on the same boundary, up to drive strength, buffers, inverter
    # pairs and the order of like pins: such nets get the same structural number and need no solver.
    structure_table = {}
    structure_memo = {}

    def structure(netlist, drivers, registers, zero, net):
        tag = (id(netlist), zero)
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in structure_memo:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                key = ("boundary", current)
            else:
                instance, pin = driver
                master, pins = netlist.instances[instance]
                cell = cells.get(master)
                if cell is None or cell["sequential"] or cell["pins"].get(pin, ("", None))[1] is None:
                    if zero and instance in registers and instance not in base_registers:
                        key = ("boundary", "1'b0")
                    else:
                        key = ("boundary", f"{instance}/{pin}")
                else:
                    inputs = [p for p, (d, f) in cell["pins"].items() if d == "input" and p in pins]
                    missing = [pins[p] for p in inputs if (tag, pins[p]) not in structure_memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    kind = family(master)
                    values = {p: structure_memo[(tag, pins[p])] for p in inputs}
                    if kind == "sg13g2_buf":
                        structure_memo[(tag, current)] = values["A"]
                        stack.pop()
                        continue
                    if kind == "sg13g2_inv":
                        inner = inverted.get(values["A"])
                        if inner is not None:
                            structure_memo[(tag, current)] = inner
                            stack.pop()
                            continue
                    if re.match(r"sg13g2_(n?and|n?or|xn?or)\d$", kind):
                        operands = tuple(sorted(values.values()))
                    elif not re.match(r"sg13g2_[ao]\d+[ao]i?$", kind):
                        operands = tuple(sorted(values.items()))
                    else:
                        groups = defaultdict(list)
                        for p, value in values.items():
                            groups[re.sub(r"\d+$", "", p)].append(value)
                        operands = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
                    key = (kind, operands)
            number = structure_table.setdefault(key, len(structure_table))
            if key[0] == "sg13g2_inv":
                inverted[number] = key[1][0][1]
            structure_memo[(tag, current)] = number
            stack.pop()
        return structure_memo[(tag, net)]

    inverted = {}

    def prove(queries):
        # the same structure proves a match without the solver
        result = set()
        remaining = []
        for query in queries:
            net, zero, negate, old = query
            if not negate and structure(new, new_drivers, new_registers, zero, net) == \
                    structure(base, base_drivers, base_registers, False, old):
                result.add(query)
            else:
                remaining.append(query)
        say(f"  structure: {len(result)} of {len(queries)} matches proved")
        result |= solve(remaining)
        return result

    def solve(queries):
        lines = ["(set-option :timeout 2000)"]
        defined = {}
        boundary_names = {}

        def boundary(key):
            if key not in boundary_names:
                boundary_names[key] = f"b{len(boundary_names)}"
                lines.append(f"(declare-const {boundary_names[key]} Bool)")
            return boundary_names[key]

        def define(netlist, drivers, registers, zero, prefix, net):
            stack = [net]
            while stack:
                current = stack[-1]
                if (prefix, current) in defined:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                    defined[(prefix, current)] = "true" if current.endswith("1") else "false"
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None:
                    defined[(prefix, current)] = boundary(current)
                    stack.pop()
                    continue
                instance, pin = driver
                master, pins = netlist.instances[instance]
                cell = cells.get(master)
                if cell is None or cell["sequential"] or cell["pins"].get(pin, ("", None))[1] is None:
                    if zero and instance in registers and instance not in base_registers:
                        defined[(prefix, current)] = "false"
                    else:
                        defined[(prefix, current)] = boundary(f"{instance}/{pin}")
                    stack.pop()
                    continue
                inputs = [p for p, (d, f) in cell["pins"].items() if d == "input"]
                missing = [pins[p] for p in inputs if p in pins and (prefix, pins[p]) not in defined]
                if missing:
                    if len(defined) > 2000000:
                        raise OverflowError
                    stack.extend(missing)
                    continue
                expression = smt_function(cell["pins"][pin][1], inputs)
                for p in inputs:
                    expression = expression.replace("{" + p + "}", defined[(prefix, pins.get(p, "1'b0"))])
                name = f"{prefix}{len(defined)}"
                lines.append(f"(define-fun {name} () Bool {expression})")
                defined[(prefix, current)] = name
                stack.pop()
            return defined[(prefix, net)]

        checks = []
        for query in queries:
            net, zero, negate, old = query
            try:
                left = define(new, new_drivers, new_registers, zero, "z" if zero else "n", net)
                right = define(base, base_drivers, base_registers, False, "o", old)
            except OverflowError:
                continue
            if negate:
                right = f"(not {right})"
            checks.append(query)
            lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        result = set()
        if not checks:
            return result
        # the checks go to several solver runs side by side, each with every definition
        definitions = [line for line in lines if not line.startswith("(push")]
        tests = [line for line in lines if line.startswith("(push")]
        share = (len(tests) + arguments.solvers - 1) // arguments.solvers
        runs = []
        for index in range(arguments.solvers):
            part = tests[index * share:(index + 1) * share]
            if not part:
                continue
            path = f"{arguments.report}.{index}.smt2"
            with open(path, "w") as out:
                out.write("\n".join(definitions + part) + "\n")
            runs.append((len(part), subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, text=True)))
        answers = []
        for count, run in runs:
            output = run.communicate()[0].split()
            if run.returncode != 0 or len(output) != count:
                raise SystemExit(f"a solver run answered {len(output)} of {count} checks (exit {run.returncode})")
            answers.extend(output)
        for query, answer in zip(checks, answers):
            if answer == "unsat":
                result.add(query)
        say(f"  solver: {len(result)} of {len(checks)} matches proved")
        return result

    proven = set()
    tried = set()
    queries = []
    optimistic = [True]

    # Old nets claimed as versions of tainted nets, which then no longer carry their old value. The
    # claims follow the tainted nets from the register inputs back, so that only nets that the new
    # registers' values must reach are claimed.
    # A value that random patterns almost never change (a wide and of conditions, say) says too
    # little to stand for a function: such nets are not matched, and get gates of their own.
    def informative(signature):
        ones = bin(signature).count("1")
        return min(ones, WIDTH - ones) >= 64

    # Every match that the patch uses is proved: equal values under random patterns only name the
    # candidates. A plan takes the candidates not yet tried and queues them, and is made again once
    # they are answered, until it uses proved matches alone.
    def proved(net, zero, olds, negate=False):
        result = []
        for old in olds:
            if (net, zero, negate, old) in proven:
                result.append(old)
            elif (net, zero, negate, old) not in tried:
                queries.append((net, zero, negate, old))
                if optimistic[0]:
                    result.append(old)
        return result

    def candidate_versions(net):
        if new0_value(net) in (0, MASK):
            return []
        olds = old_by_signature.get(new0_value(net), [])
        if not olds or not genuine(net, olds):
            return []
        return proved(net, True, olds[:8])

    def plan():
        claims = {}
        visited = set()
        pending = []
        for name, (master, pins) in new_registers.items():
            for pin in input_pins(master, pins):
                pending.append(pins[pin])
        while pending:
            net = pending.pop()
            if net in visited or not is_tainted(net):
                continue
            visited.add(net)
            driver = new_drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            master, pins = new.instances[name]
            if master not in cells or name in new_registers:
                continue
            if not master.startswith("sg13g2_buf_"):
                for old in candidate_versions(net):
                    if old not in claims:
                        claims[old] = net
            pending.extend(pins[p] for p in input_pins(master, pins))
        versions = defaultdict(list)
        for old, net in claims.items():
            versions[net].append(old)
        say(f"old nets that become versions of new nets: {len(claims)}, for {len(versions)} new nets")

        # Old nets behind a claimed one change with it, so none of them stands for an unchanged value.
        changing = set()
        frontier_nets = list(claims)
        while frontier_nets:
            net = frontier_nets.pop()
            if net in changing:
                continue
            changing.add(net)
            for name, pin in base_loads.get(net, []):
                master, pins = base.instances[name]
                if master not in cells or name in base_registers:
                    continue
                frontier_nets.append(pins[output_pin(master, pins)])
        say(f"old nets whose value changes with them: {len(changing)}")

        mapped = {}
        new_cells = []
        rewires = {}
        redriven = {}
        constants = {}
        realized = set()


        built_reason = defaultdict(int)

        def build(net):
            """A new gate for the new net, on a new layout net."""
            value = new0_value(net) if is_tainted(net) else new_value(net)
            if not informative(value):
                built_reason["low entropy"] += 1
            elif is_tainted(net):
                reason = "tainted, no version" if not candidate_versions(net) else "tainted, version unclaimed"
                built_reason[reason] += 1
            else:
                olds = old_by_signature.get(new_value(net), [])
                built_reason["untainted, no old net" if not olds else "untainted, old nets all changing"] += 1
            name, pin = new_drivers[net]
            master, pins = new.instances[name]
            target = f"eco_net_{len(mapped)}"
            mapped[net] = target
            connections = {p: layout_net(pins[p]) for p in input_pins(master, pins)}
            connections[pin] = target
            new_cells.append((f"eco_cell_{len(new_cells)}", master, connections))
            return target

        def layout_net(net):
            """The layout net that carries the new netlist's net."""
            if net in mapped:
                return mapped[net]
            if net in new.inputs:
                mapped[net] = net
                return net
            driver = new_drivers.get(net)
            if driver is None:
                raise SystemExit(f"{net} has no driver and is no input")
            name, pin = driver
            master, pins = new.instances[name]
            if name in new_registers or master not in cells:
                if name in layout.instances:
                    if pin not in layout.instances[name][1]:
                        raise SystemExit(f"{name}/{pin} is not connected in the layout")
                    mapped[net] = layout.instances[name][1][pin]
                else:
                    mapped[net] = net
                return mapped[net]
            if master.startswith("sg13g2_buf_"):
                mapped[net] = layout_net(pins["A"])
                return mapped[net]
            if master.startswith("sg13g2_tie"):
                level = "1" if "tiehi" in master else "0"
                if level not in constants:
                    constants[level] = f"eco_tie_{level}"
                    new_cells.append((f"eco_tie_{level}_cell", master, {pin: constants[level]}))
                mapped[net] = constants[level]
                return mapped[net]
            if not is_tainted(net):
                olds = [old for old in old_by_signature.get(new_value(net), []) if old not in changing]
                olds = proved(net, False, olds[:8])
                if olds:
                    mapped[net] = olds[0]
                    return olds[0]
                # an old net of the opposite value needs only an inverter
                complements = [old for old in old_by_signature.get(MASK ^ new_value(net), []) if old not in changing]
                complements = proved(net, False, complements[:4], negate=True)
                if complements:
                    target = f"eco_net_{len(mapped)}"
                    mapped[net] = target
                    new_cells.append((f"eco_cell_{len(new_cells)}", "sg13g2_inv_1", {"A": complements[0], "Y": target}))
                    built_reason["inverter of an old net"] += 1
                    return target
                return build(net)
            olds = versions.get(net, [])
            if not olds:
                # a copy of another new net that claimed the same old nets shares them
                for old in candidate_versions(net):
                    owner = claims.get(old)
                    if owner is not None and new_value(owner) == new_value(net) and not depends(owner, net):
                        mapped[net] = layout_net(owner)
                        return mapped[net]
                return build(net)
            mapped[net] = olds[0]
            realize(net, olds)
            return olds[0]

        def carries(old, net):
            """Whether the old net, after the patch, carries the new net's value."""
            if old is None:
                return False
            root_net = root(new, new_drivers, net)
            if is_tainted(root_net):
                return claims.get(old) == root_net
            if old in changing or base_value(old) != new_value(net):
                return False
            return bool(proved(net, False, [old]))

        def depends(net, source):
            """Whether the new net's cone holds the source net."""
            seen = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current == source:
                    return True
                if current in seen or len(seen) > 20000:
                    continue
                seen.add(current)
                driver = new_drivers.get(current)
                if driver is None or driver[0] in new_registers:
                    continue
                master, pins = new.instances[driver[0]]
                if master in cells:
                    stack.extend(pins[p] for p in input_pins(master, pins))
            return len(seen) > 20000

        def realize(net, olds):
            if net in realized:
                return
            realized.add(net)
            name, pin = new_drivers[net]
            master, pins = new.instances[name]
            inputs = {p: layout_net(pins[p]) for p in input_pins(master, pins)}
            for p, target in inputs.items():
                if target in olds:
                    raise SystemExit(f"{net} ({master}) input {p} maps onto its own version {target}")
            for old in olds:
                old_name, old_pin = base_drivers[old]
                old_master, old_pins = base.instances[old_name]
                if family(old_master) == family(master) and old_pin == pin:
                    for p, target in inputs.items():
                        current = old_pins.get(p)
                        if current == target or carries(current, pins[p]):
                            continue
                        rewires[(old_name, p)] = target
                else:
                    cell = f"eco_cell_{len(new_cells)}"
                    connections = dict(inputs)
                    connections[pin] = old
                    new_cells.append((cell, master, connections))
                    redriven[old] = old_name

        # every register input, through the same map
        flops = []
        for name, (master, pins) in new_registers.items():
            connections = {}
            for pin, net in pins.items():
                direction = cells[master]["pins"][pin][0]
                if direction != "input":
                    connections[pin] = ("output", net)
                    continue
                if name in added and pin == "CLK":
                    # the clock's root: the net of the same clock multiplexer or gate in the layout
                    driver_name, driver_pin = new_drivers[net]
                    while new.instances[driver_name][0].startswith("sg13g2_buf_"):
                        driver_name, driver_pin = new_drivers[new.instances[driver_name][1]["A"]]
                    if driver_name not in layout.instances:
                        raise SystemExit(f"the clock of {name} comes from {driver_name}, which the layout does not have")
                    connections[pin] = ("clock", layout.instances[driver_name][1][driver_pin])
                    continue
                target = layout_net(net)
                if name in added:
                    connections[pin] = ("net", target)
                    continue
                current = base_registers[name][1][pin]
                keep = not is_tainted(net) and new_value(net) == base_value(current)
                if not keep and base_registers[name][1].get(pin) != target:
                    rewires[(name, pin)] = target
            if name in added:
                flops.append((name, master, connections))
        # the scan outputs are driven by the chains, which the RTL leaves out
        for port in new.outputs:
            if port.startswith("scan_out["):
                continue
            if is_tainted(port) or new_value(port) != base_value(port):
                raise SystemExit(f"output port {port} changed; ports are not patched")


        return new_cells, rewires, redriven, flops, built_reason, realized

    # The first plans take untried candidates, to find the matches worth proving. The later ones take
    # proved matches alone, and the last of them is the patch, whatever it still asks.
    for attempt in range(8):
        optimistic[0] = attempt < 4
        queries.clear()
        new_cells, rewires, redriven, flops, built_reason, realized = plan()
        fresh = sorted(set(queries))
        say(f"  plan {attempt + 1}: {len(fresh)} matches to prove")
        if not fresh or attempt == 7:
            break
        tried.update(fresh)
        proven.update(prove(fresh))
    if optimistic[0]:
        raise SystemExit("the last plan took matches that are not proved")

    # The patched old netlist, simulated, must give every register input the new netlist's value.
    patched = Netlist.__new__(Netlist)
    patched.inputs = base.inputs
    patched.outputs = base.outputs
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for (name, pin), target in rewires.items():
        patched.instances[name][1][pin] = target
    for old, old_name in redriven.items():
        master, pins = patched.instances[old_name]
        out = output_pin(master, pins)
        pins[out] = f"eco_dead_{old}"
    for cell, master, connections in new_cells:
        patched.instances[cell] = (master, dict(connections))
    for name, master, connections in flops:
        patched.instances[name] = (master, {pin: value for pin, (kind, value) in connections.items()})
    if arguments.dump:
        with open(arguments.dump, "w") as out:
            for name, (master, pins) in sorted(patched.instances.items()):
                out.write(name + " " + master + " " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
    patched_drivers, patched_loads = analyse(patched, cells)
    patched_value = signatures(patched, cells, patched_drivers, boundary_value)
    wrong = []
    for name, (master, pins) in new_registers.items():
        patched_pins = patched.instances[name][1]
        for pin in input_pins(master, pins):
            if patched_value(patched_pins[pin]) != new_value(pins[pin]):
                wrong.append(f"{name}/{pin}")
    say(f"patch: {len(realized)} old functions given new inputs or a new gate, {len(rewires)} pins moved, "
        f"{len(redriven)} old gates replaced, {len(new_cells)} new gates, {len(flops)} new registers")
    by_master = defaultdict(int)
    for _, master, _ in new_cells:
        by_master[master] += 1
    say("  new gates: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    say(f"simulated register inputs that differ from the new netlist: {len(wrong)}")
    say("  new gates by reason: " + ", ".join(f"{reason} {count}" for reason, count in built_reason.items()))
    for item in wrong[:20]:
        say(f"  differs: {item}")
    for name, _, _ in flops:
        say(f"added {name}")

    def tcl(name):
        return "{" + name + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# generated by scripts/eco/functional_patch.py from the synthesized netlists; not edited by hand\n")
        for name, master, connections in flops:
            for pin, (kind, net) in connections.items():
                if kind == "output":
                    out.write(f"eco_output {tcl(net)}\n")
        for cell, master, connections in new_cells:
            out.write(f"eco_cell {tcl(cell)} {master} {{")
            out.write(" ".join(f"{pin} {tcl(net)}" for pin, net in connections.items()))
            out.write("}\n")
        for name, master, connections in flops:
            out.write(f"eco_flop {tcl(name)} {master} {{")
            out.write(" ".join(f"{pin} {kind} {tcl(net)}" for pin, (kind, net) in connections.items()))
            out.write("}\n")
        for old, old_name in redriven.items():
            out.write(f"eco_release {tcl(old_name)} {tcl(old)}\n")
        for (name, pin), target in sorted(rewires.items()):
            out.write(f"eco_reconnect {tcl(name)} {pin} {tcl(target)}\n")
    report.close()
    if wrong:
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
