#!/usr/bin/env python3
# ============================================================================
# revb_cone.py
# Changed register cones from the new netlist
# ============================================================================

"""Finds the registers whose next state differs between the routed database
and the resynthesized netlist, and writes the cells that rebuild their
fan-in on the database's own nets.

Both netlists are simulated on the same random values at every register,
macro output and port. A net of the new netlist whose values equal those of
a database net is taken from the database, and only the gates above such
nets are copied. The patterns are biased towards all zeros and all ones, so
that the tag compares hit and the counts saturate. The copy is proved later
by the equivalence check, never by this simulation.
"""

import argparse
import glob
import gzip
import math
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeregfile)")
STATE_FLOP = re.compile(r"^(DFFHQN|SDFH)")
SPARE      = re.compile(r"^spare_(g_bank_\d+_u_bank)_\d+$")
DRIVE      = re.compile(r"^(.*?)x\d+f?(_ASAP7_75t_)[RL]$")


# ============================================================================
# Liberty functions
# ============================================================================

def groups(text, keyword):
    """Yields the name and body of each group of one kind, nested groups
    included in the body."""
    for match in re.finditer(r"\b" + keyword + r'\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in groups(text, "cell"):
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                while "{" in top:
                    top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r"direction\s*:\s*(\w+)", top)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top)
                pins[pin] = (direction.group(1) if direction else "input",
                             function.group(1) if function else None)
            functions[cell] = pins
    return functions


def compile_function(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", python)
    return eval(f"lambda v: ({python})")


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self):
        self.cells   = {}   # name -> [master, {pin: net}, (x, y)]
        self.inputs  = {}   # port bit -> net
        self.outputs = {}   # port bit -> net
        self.raw     = {}   # name as written -> name in the database

    def drivers(self, functions):
        driver = {}
        for name, (master, pins, _) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(name, master, pin, functions):
                    driver[net] = (name, pin)
        return driver

    def is_output(self, name, master, pin, functions):
        if master.startswith("fakeregfile"):
            return pin.split("[")[0].endswith("_out")
        direction, _ = functions.get(master, {}).get(pin, ("input", None))
        return direction == "output"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).replace("\\", "")


def read_verilog(path):
    netlist = Netlist()
    widths = {}
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    for kind, msb, lsb, names in re.findall(r"\b(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)] if msb else [name]
            widths[name] = bits
            if kind == "input":
                for bit in bits:
                    netlist.inputs[bit] = bit
            elif kind == "output":
                for bit in bits:
                    netlist.outputs[bit] = bit

    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in split_top(expression[1:-1]):
                parts.extend(expand(part))
            return parts
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).lower()
            if "x" in digits or "z" in digits:
                return ["const0"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return ["const1" if (value >> bit) & 1 else "const0" for bit in range(width - 1, -1, -1)]
        expression = clean(expression)
        ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", expression)
        if ranged:
            return [f"{ranged.group(1)}[{bit}]" for bit in range(int(ranged.group(2)), int(ranged.group(3)) - 1, -1)]
        if expression in widths:
            return widths[expression]
        return [expression]

    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if not expression.strip():
                continue
            bits = expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        netlist.cells[clean(name)] = [master, pins, (0.0, 0.0)]
    return netlist


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current)
    return parts


def read_layout(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            current = [fields[2], {}, (float(fields[3]), float(fields[4]))]
            netlist.cells[clean(fields[1])] = current
            netlist.raw[clean(fields[1])] = fields[1]
        elif fields[0] == "P":
            current[1][fields[1]] = clean(fields[2])
            netlist.raw[clean(fields[2])] = fields[2]
        elif fields[0] == "T":
            target = netlist.inputs if fields[3] == "INPUT" else netlist.outputs
            target[clean(fields[1])] = clean(fields[2])
            netlist.raw[clean(fields[2])] = fields[2]
    return netlist


# ============================================================================
# Simulation
# ============================================================================

def source_values(patterns, seed):
    """Random words in which each bus takes, pattern by pattern, one of
    three biases: uniform, mostly zero or mostly one. The bits of a bus share
    the bias, so that fields compare equal and counts saturate often."""
    generator = random.Random(seed)
    classes = {}
    cache = {}

    def bus_classes(bus):
        if bus not in classes:
            first, second = generator.getrandbits(patterns), generator.getrandbits(patterns)
            classes[bus] = (first & second, first & ~second, ~first)
        return classes[bus]

    def value(key):
        if key not in cache:
            bus = re.sub(r"\[\d+\]", "", "/".join(key[1:]))
            uniform, mostly_zero, mostly_one = bus_classes(bus)
            words = [generator.getrandbits(patterns) for _ in range(5)]
            all_and = words[0] & words[1] & words[2] & words[3] & words[4]
            all_or  = words[0] | words[1] | words[2] | words[3] | words[4]
            cache[key] = (words[0] & uniform) | (all_and & mostly_zero) | (all_or & mostly_one)
        return cache[key]

    return value


def simulate(netlist, functions, value, mask, scan_enable, alias=None):
    alias = alias or {}
    signals = {"const0": 0, "const1": mask}
    for port, net in netlist.inputs.items():
        signals[net] = 0 if port == scan_enable else value(("port", port))

    gates = []
    for name, (master, pins, _) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if not netlist.is_output(name, master, pin, functions):
                    continue
                if STATE_FLOP.match(master):
                    signals[net] = mask ^ value(("state", alias.get(name, name)))
                else:
                    signals[net] = value(("output", name, pin))
            continue
        if master.startswith("TIEHI"):
            signals[pins["H"]] = mask
            continue
        if master.startswith("TIELO"):
            signals[pins["L"]] = 0
            continue
        library = functions.get(master)
        if library is None:
            continue
        outputs = [(pin, net) for pin, net in pins.items() if library.get(pin, ("input",))[0] == "output"]
        if outputs:
            gates.append((name, library, pins, outputs))

    compiled = {}
    driver = {}
    for gate in gates:
        for _, net in gate[3]:
            driver[net] = gate

    level = {net: 0 for net in signals}
    order_done = set()

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in signals:
                stack.pop()
                continue
            gate = driver.get(top)
            if gate is None:
                signals[top] = 0
                level[top] = 0
                stack.pop()
                continue
            name, library, pins, outputs = gate
            missing = [pins[pin] for pin, (direction, _) in library.items()
                       if direction == "input" and pin in pins and pins[pin] not in signals]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: signals[pins[pin]] for pin, (direction, _) in library.items()
                      if direction == "input" and pin in pins}
            depth = 1 + max([level[pins[pin]] for pin in inputs] or [0])
            for pin, out_net in outputs:
                key = (name, pin)
                function = library[pin][1]
                if key not in compiled:
                    compiled[key] = compile_function(function, inputs)
                signals[out_net] = compiled[key](inputs) & mask
                level[out_net] = depth
            stack.pop()

    for gate in gates:
        for _, net in gate[3]:
            evaluate(net)
    for name, (master, pins, _) in netlist.cells.items():
        for net in pins.values():
            evaluate(net)
    for net in netlist.outputs.values():
        evaluate(net)
    return signals, level, driver


# ============================================================================
# Cone copy
# ============================================================================

def base_function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="revb_eco")
    parser.add_argument("--spare-reach", type=float, default=25.0)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--select-cell", default="AO22x1_ASAP7_75t_R")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    functions = read_functions(paths)
    new = read_verilog(arguments.netlist)
    old = read_layout(arguments.layout)

    mask = (1 << arguments.patterns) - 1
    value = source_values(arguments.patterns, arguments.seed)
    old_flops = {name: cell for name, cell in old.cells.items() if STATE_FLOP.match(cell[0])}
    new_flops = {name: cell for name, cell in new.cells.items() if STATE_FLOP.match(cell[0])}

    # Synthesis merges equal registers and keeps any one of their names, so
    # a register found in one netlist only is paired by its next state, over
    # as many rounds as the pairs uncover.
    alias = {name: name for name in new_flops if name in old_flops}
    old_signals, old_level, old_driver = simulate(old, functions, value, mask, arguments.scan_enable)
    while True:
        new_signals, _, new_driver = simulate(new, functions, value, mask, arguments.scan_enable, alias)
        paired = set(alias.values())
        old_free = {}
        for name in old_flops:
            if name not in paired:
                old_free.setdefault(old_signals[old_flops[name][1]["D"]], []).append(name)
        found = 0
        for name in new_flops:
            if name in alias:
                continue
            candidates = old_free.get(new_signals[new_flops[name][1]["D"]], [])
            if len(candidates) == 1:
                alias[name] = candidates.pop()
                found += 1
        if found == 0:
            break
    unmatched = sorted(set(new_flops) - set(alias)) + sorted(set(old_flops) - set(alias.values()))
    if unmatched:
        sys.exit(f"cone: {len(unmatched)} registers without a partner, first {unmatched[:5]}")
    renamed = sorted(name for name in alias if alias[name] != name)
    print(f"cone: {len(renamed)} registers paired by next state ({', '.join(renamed)})")

    changed = sorted(name for name in new_flops
                     if new_signals[new_flops[name][1]["D"]] != old_signals[old_flops[alias[name]][1]["D"]])
    other = []
    for name, (master, pins, _) in new.cells.items():
        if not master.startswith("fakeregfile"):
            continue
        for pin, net in pins.items():
            if new.is_output(name, master, pin, functions) or "clk" in pin:
                continue
            if new_signals[net] != old_signals[old.cells[name][1][pin]]:
                other.append(f"{name}/{pin}")
    for port, net in new.outputs.items():
        if port in old.outputs and new_signals[net] != old_signals[old.outputs[port]] and not port.startswith("scan_out"):
            other.append(port)
    if other:
        sys.exit(f"cone: outputs other than registers differ: {other[:10]}")
    print(f"cone: {len(changed)} registers with a changed next state")

    # Database nets by value, with the level and place of their driver
    excluded = set()
    for name, (master, pins, _) in old.cells.items():
        if name.startswith("spare_"):
            excluded.update(pins.values())
    by_value = {}
    for net, signal in old_signals.items():
        if net in excluded or net in ("const0", "const1"):
            continue
        by_value.setdefault(signal, []).append(net)

    flop_output_place = {}
    for name, (master, pins, place) in old.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if old.is_output(name, master, pin, functions):
                    flop_output_place[net] = place

    def net_place(net):
        gate = old_driver.get(net)
        if gate is not None:
            return old.cells[gate[0]][2]
        return flop_output_place.get(net)

    def best(nets, anchor):
        def score(net):
            place = net_place(net) or anchor
            distance = math.hypot(place[0] - anchor[0], place[1] - anchor[1])
            return (old_level.get(net, 0) * 5.0 + distance, net)
        return min(nets, key=score)

    def closest(candidates, signal):
        """Care-set matches nearest to the value over every pattern, since a
        net that agrees only by chance on the few care patterns differs
        widely elsewhere"""
        if not candidates:
            return None
        distance = {net: bin(old_signals[net] ^ signal).count("1") for net in candidates}
        least = min(distance.values())
        return [net for net in candidates if distance[net] == least]

    def check(plan, seed):
        """Registers whose new next state differs from the netlist's on a
        second set of patterns"""
        value_check = source_values(arguments.patterns, seed)
        old_check, _, _ = simulate(old, functions, value_check, mask, arguments.scan_enable)
        new_check, _, _ = simulate(new, functions, value_check, mask, arguments.scan_enable, alias)
        signals = dict(old_check)
        cells = {}
        order = []
        rewired = {}
        for line in plan:
            fields = line.split()
            if fields[0] == "cell":
                cells[fields[1]] = [fields[2], {}]
                order.append(fields[1])
            elif fields[0] == "spare":
                cells[fields[1]] = [old.cells[fields[1]][0], {}]
                order.append(fields[1])
            elif fields[0] == "pin":
                cells[fields[1]][1][fields[2]] = clean(fields[3])
            elif fields[0] == "rewire":
                rewired[clean(fields[1])] = clean(fields[3])
        for name in order:
            master, pins = cells[name]
            library = functions[master]
            inputs = {pin: signals[net] for pin, net in pins.items() if library[pin][0] == "input"}
            for pin, net in pins.items():
                if library[pin][0] == "output":
                    signals[net] = compile_function(library[pin][1], inputs)(inputs) & mask
        return sorted(flop for flop in changed
                      if signals[rewired[alias[flop]]] != new_check[new_flops[flop][1]["D"]])

    def build(exact_only):
        """Plan of the cells, with the registers in exact_only copied
        without the select."""
        spares = {}
        for name, (master, pins, place) in old.cells.items():
            match = SPARE.match(name)
            if match and not master.startswith("TIE"):
                spares.setdefault(match.group(1), []).append([name, master, place])

        plan = []
        created = {}
        copied = {}
        counter = [0]
        used_spares = []
        new_cells = []

        def new_name():
            counter[0] += 1
            return f"{arguments.prefix}_{counter[0]}"

        def make_cell(master, bank, anchor):
            family = base_function(master)
            for spare in spares.get(bank, []):
                name, spare_master, place = spare
                if base_function(spare_master) != family or name in used_spares:
                    continue
                if math.hypot(place[0] - anchor[0], place[1] - anchor[1]) > arguments.spare_reach:
                    continue
                used_spares.append(name)
                plan.append(f"spare {name}")
                return name, spare_master
            name = new_name()
            new_cells.append(name)
            plan.append(f"cell {name} {master}")
            return name, master

        care_index = {}

        def care_match(signal, care):
            """Database nets equal to a value wherever the care set is one"""
            if care not in care_index:
                index = {}
                for value_key, nets in by_value.items():
                    index.setdefault(value_key & care, []).extend(nets)
                care_index[care] = index
            return care_index[care].get(signal & care)

        def copy(net, bank, anchor, care=None):
            key = (net, care)
            if key in copied:
                return copied[key]
            signal = new_signals[net]
            exact = by_value.get(signal) or closest(care_match(signal, care) if care else None, signal)
            if exact:
                copied[key] = best(exact, anchor)
                return copied[key]
            inverse = by_value.get(mask ^ signal) or closest(care_match(mask ^ signal, care) if care else None,
                                                             mask ^ signal)
            if inverse:
                source = best(inverse, anchor)
                name, master = make_cell(arguments.inverter, bank, anchor)
                output = f"{name}_y"
                plan.append(f"net {output}")
                plan.append(f"pin {name} A {old.raw[source]}")
                plan.append(f"pin {name} Y {output}")
                copied[key] = output
                return output
            gate = new_driver.get(net)
            if gate is None:
                sys.exit(f"cone: {net} has no driver and no match in the database")
            gate_name, library, pins, outputs = gate
            master = new.cells[gate_name][0]
            created_key = (gate_name, care)
            if created_key not in created:
                inputs = {pin: copy(pins[pin], bank, anchor, care) for pin, (direction, _) in library.items()
                          if direction == "input" and pin in pins}
                name, used_master = make_cell(master, bank, anchor)
                created[created_key] = (name, {})
                for pin, source in inputs.items():
                    plan.append(f"pin {name} {pin} {old.raw.get(source, source)}")
            name, nets = created[created_key]
            pin = next(pin for pin, out_net in outputs if out_net == net)
            if pin not in nets:
                nets[pin] = f"{name}_{pin.lower()}"
                plan.append(f"net {nets[pin]}")
                plan.append(f"pin {name} {pin} {nets[pin]}")
            copied[key] = nets[pin]
            return nets[pin]

        def gate_cell(master, bank, anchor, connections):
            name, _ = make_cell(master, bank, anchor)
            output = f"{name}_y"
            plan.append(f"net {output}")
            for pin, net in connections.items():
                plan.append(f"pin {name} {pin} {old.raw.get(net, net)}")
            plan.append(f"pin {name} Y {output}")
            return output

        # Registers of one bus share the condition under which their next
        # state changed. Where a net of either netlist is one exactly then, the
        # old next state is kept behind a select on it, and only the new value
        # under that condition is copied, which reuses far more of the database.
        buses = {}
        for flop in changed:
            buses.setdefault(re.sub(r"\[\d+\]\$_DFF_P_$", "", flop), []).append(flop)

        for bus, flops in sorted(buses.items()):
            bank_match = re.match(r"^(g_bank)\[(\d+)\]\.(u_bank)\.", bus)
            bank = f"{bank_match.group(1)}_{bank_match.group(2)}_{bank_match.group(3)}" if bank_match else ""
            anchors = [old_flops[alias[flop]][2] for flop in flops]
            anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
            differ = 0
            for flop in flops:
                differ |= new_signals[new_flops[flop][1]["D"]] ^ old_signals[old_flops[alias[flop]][1]["D"]]
            selects = []
            for side, signals in (("old", old_signals), ("new", new_signals)):
                for net, signal in signals.items():
                    for polarity, word in ((1, signal), (0, mask ^ signal)):
                        if word & differ == differ:
                            selects.append((bin(word).count("1"), side != "old", polarity, net, side))
            selects.sort()
            count, _, polarity, net, side = selects[0]
            if count > 2 * bin(differ).count("1") or bus in exact_only:
                for flop in flops:
                    source = copy(new_flops[flop][1]["D"], bank, anchor)
                    plan.append(f"rewire {old.raw[alias[flop]]} D {old.raw.get(source, source)}")
                continue

            care = new_signals[net] if polarity else mask ^ new_signals.get(net, 0)
            if side == "old":
                care = old_signals[net] if polarity else mask ^ old_signals[net]
                chosen = net
            else:
                chosen = copy(net, bank, anchor)
            inverted = gate_cell(arguments.inverter, bank, anchor, {"A": chosen})
            select, keep = (chosen, inverted) if polarity else (inverted, chosen)
            print(f"cone: {bus} selects on {side} net {net} ({'true' if polarity else 'inverted'}, "
                  f"{count} of {arguments.patterns} patterns)")
            for flop in flops:
                value_net = copy(new_flops[flop][1]["D"], bank, old_flops[alias[flop]][2], care)
                old_next = old_flops[alias[flop]][1]["D"]
                output = gate_cell(arguments.select_cell, bank, old_flops[alias[flop]][2],
                                   {"A1": select, "A2": value_net, "B1": keep, "B2": old_next})
                plan.append(f"rewire {old.raw[alias[flop]]} D {output}")

        return plan, used_spares, new_cells

    # A bus whose select plan fails on fresh patterns is copied whole.
    exact_only = set()
    while True:
        plan, used_spares, new_cells = build(exact_only)
        failed = check(plan, arguments.seed + 1)
        if not failed:
            break
        buses_failed = {re.sub(r"\[\d+\]\$_DFF_P_$", "", flop) for flop in failed}
        print(f"cone: {len(failed)} registers fail on fresh patterns, copied whole: {sorted(buses_failed)}")
        if buses_failed <= exact_only:
            sys.exit(f"cone: the whole copy fails on fresh patterns: {failed[:5]}")
        exact_only |= buses_failed

    with open(arguments.plan, "w") as handle:
        for flop in changed:
            handle.write(f"changed {old.raw[alias[flop]]}\n")
        handle.write("\n".join(plan) + "\n")
    print(f"cone: {len(new_cells)} new cells, {len(used_spares)} spares used")


if __name__ == "__main__":
    main()
