#!/usr/bin/env python3
"""Functional ECO patch

Finds the registers, macro inputs and outputs whose logic differs between a
new synthesized netlist and a routed layout's netlist, copies the new fan-in
cones into the layout down to the first nets that the layout already
carries, and lists the layout's gates that are left without loads. The
result is a Tcl file of plain data for flow/eco.tcl.

Nets are matched by function. Every register output, macro output and input
port gets the same random value in both netlists, each net's value is
computed through the cells' Liberty functions, and two nets match when their
values agree on every bit. A match found this way is not a proof: the
equivalence check of the final netlist against the new synthesized netlist
is.
"""

import argparse
import fnmatch
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
MATCH_SUPPORT = 32

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_PINS = {"SCD", "SCE"}
ANTENNA_CELLS = {"sg13g2_antennanp"}
DELAY_CELL_PREFIX = "sg13g2_dlygate"


def progress(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.sequential = False
        self.widths = {}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    code = compile(expression, "<liberty>", "eval")
    return names, code


def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        cell = Cell(name)
        cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body))
        buses = {}
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^{}]*?bus_type\s*:\s*\"?([A-Za-z0-9_]+)", body):
            buses[bus.group(1)] = bus.group(2)
        for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
            pin_name = pin.group(2)
            inner_start = pin.end()
            depth = 1
            inner = inner_start
            while depth:
                if body[inner] == "{":
                    depth += 1
                elif body[inner] == "}":
                    depth -= 1
                inner += 1
            pin_body = body[inner_start:inner]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                cell.clock_pins.add(pin_name)
            if direction.group(1) == "input":
                cell.inputs.append(pin_name)
            elif direction.group(1) == "output":
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function and not cell.sequential and function.group(1) not in ("IQ", "IQN"):
                    cell.outputs[pin_name] = compile_function(function.group(1))
                else:
                    cell.outputs[pin_name] = None
        cells[name] = cell


# Netlists

class Netlist:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.;\[\]:=]|\d+")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_netlist(path, cells, label):
    netlist = Netlist(label)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ranges = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule"):
            continue
        if head in ("input", "output", "wire", "inout"):
            declaration = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            names = [net_name(item.strip()) for item in declaration.group(5).split(",") if item.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    ranges[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if head == "input":
                    netlist.inputs.update(bits)
                elif head == "output":
                    netlist.outputs.update(bits)
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            netlist.aliases[net_name(match.group(1).strip())] = net_name(match.group(2).strip())
            continue
        tokens = TOKEN.findall(statement)
        master, instance = tokens[0], net_name(tokens[1])
        if master not in cells:
            raise SystemExit(f"eco_patch: {label}: no Liberty view of cell {master} ({instance})")
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            items = []
            while tokens[position] != ")":
                token = tokens[position]
                if token not in "{},":
                    if re.match(r"\d+'", token):
                        items.extend(constant_bits(token))
                    elif token in ranges and (position + 1 >= len(tokens) or tokens[position + 1] != "["):
                        high, low = ranges[token]
                        step = -1 if high >= low else 1
                        items.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        items.append(net_name(token))
                position += 1
            position += 1
            if len(items) == 1 and "[" not in pin:
                connections[pin] = items[0]
            else:
                width = len(items)
                for index, item in enumerate(items):
                    connections[f"{pin}[{width - 1 - index}]"] = item
        netlist.instances[instance] = (master, connections)
    for name in list(netlist.aliases):
        target = netlist.aliases[name]
        while target in netlist.aliases:
            target = netlist.aliases[target]
        netlist.aliases[name] = target
    for instance, (master, connections) in netlist.instances.items():
        cell = cells[master]
        for pin, net in list(connections.items()):
            net = netlist.aliases.get(net, net)
            connections[pin] = net
            base = pin.split("[")[0]
            if pin in cell.outputs or base in cell.outputs:
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.sinks[net].append((instance, pin))
    progress(f"{label}: {len(netlist.instances)} instances, {len(netlist.drivers)} driven nets")
    return netlist


# Simulation

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    first, second = generator.getrandbits(WIDTH), generator.getrandbits(WIDTH)
    third = WIDTH // 3
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    high = MASK ^ low ^ middle
    return (first & low) | (first & second & middle) | ((first | second) & high)


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}

    def source_key(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return None
        if net in netlist.inputs:
            return f"port {net}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        instance, pin = driver
        master, _ = netlist.instances[instance]
        cell = self.cells[master]
        if cell.outputs.get(pin.split("[")[0]) is None:
            return f"leaf {instance} {pin}"
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "1'b0":
                values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                values[current] = MASK
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key.endswith(" Q_N"):
                    values[current] = MASK ^ leaf_value(key[:-4] + " Q")
                else:
                    values[current] = leaf_value(key)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, connections = self.netlist.instances[instance]
            names, code = self.cells[master].outputs[pin]
            missing = [connections[name] for name in names if connections.get(name, "1'b0") not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: values[connections.get(name, "1'b0")] for name in names}
            scope["MASK"] = MASK
            values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return values[net]


# Layout places

def read_def_places(path):
    places = {}
    units = 1000
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    pin_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin_section.group(1), re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, pins, units


# Chains

def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split(None, 2)
        if len(words) < 3:
            continue
        flops = [name.replace("\\", "") for name in re.findall(r"\{([^}]*)\}|(\S+)", words[2]) for name in name if name]
        chains.append((int(words[0]), words[1], flops))
    return chains


def write_chains(path, chains):
    with open(path, "w") as output:
        for number, clock, flops in chains:
            names = " ".join("{" + name.replace("[", "\\[").replace("]", "\\]") + "}" for name in flops)
            output.write(f"{number} {clock} {names}\n")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-clock", default="clk")
    parser.add_argument("--clock-fanout", type=int, default=8,
                        help="most sinks that a clock net may drive once the new flops are on it")
    parser.add_argument("--scan-port", action="append", default=[],
                        help="a port pattern that scan rewires after synthesis, left out of the comparison")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains-output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    progress(f"{len(cells)} cells read from {len(arguments.liberty)} Liberty files")

    new = read_netlist(arguments.new_netlist, cells, "new netlist")
    layout = read_netlist(arguments.layout_netlist, cells, "layout netlist")
    places, pin_places, _ = read_def_places(arguments.layout_def)
    progress(f"{len(places)} placed instances and {len(pin_places)} pins read from the layout")
    new_sim = Simulator(new, cells)
    layout_sim = Simulator(layout, cells)
    report = []

    # Compare every end point
    def endpoints(netlist):
        points = {}
        for instance, (master, connections) in netlist.instances.items():
            cell = cells[master]
            if not cell.sequential:
                continue
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in cell.outputs or base in cell.clock_pins or base in SCAN_PINS:
                    continue
                points[(instance, pin)] = net
        for port in netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.scan_port):
                continue
            points[("port", port)] = port
        return points

    new_points = endpoints(new)
    layout_points = endpoints(layout)
    added_candidates = {instance for instance, pin in new_points if instance != "port" and instance not in layout.instances}
    reads_added = {}

    # Mark nets that read an added register
    # Random values rarely reach a deep decode, so a net that reads a new
    # register is never matched with an old net by value alone.
    def depends_on_added(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_added:
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                reads_added[current] = False
                stack.pop()
                continue
            instance, pin = driver
            master, connections = new.instances[instance]
            if cells[master].sequential:
                reads_added[current] = instance in added_candidates
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in connections.items() if input_pin != pin]
            pending = [input_net for input_net in inputs if input_net not in reads_added]
            if pending:
                stack.extend(pending)
                continue
            reads_added[current] = any(reads_added[input_net] for input_net in inputs)
            stack.pop()
        return reads_added[net]

    changed = []
    for point, net in sorted(new_points.items()):
        if point not in layout_points or depends_on_added(net):
            changed.append(point)
        elif new_sim.value(net) != layout_sim.value(layout_points[point]):
            changed.append(point)
    old_registers = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(arguments.old_netlist).read(), re.M):
        if match.group(1) in cells and cells[match.group(1)].sequential:
            old_registers.add(net_name(match.group(2)))
    removed_registers = sorted(instance for instance in old_registers
                               if instance not in new.instances and instance in layout.instances)
    added_registers = sorted({instance for instance, pin in changed if instance != "port"
                              and instance not in layout.instances})
    progress(f"{len(new_points)} end points compared, {len(changed)} differ, "
             f"{len(added_registers)} registers added, {len(removed_registers)} removed")
    for point in changed:
        report.append(f"changed end point {point[0]} {point[1]}")
    for instance in removed_registers:
        report.append(f"removed register {instance}")

    # Index the layout's nets by value
    # A value that is almost constant says little, so a match needs at least
    # MATCH_SUPPORT ones and as many zeros. A nearly constant net is copied
    # down to nets that pass.
    def distinct(value):
        ones = value.bit_count()
        return MATCH_SUPPORT <= ones <= WIDTH - MATCH_SUPPORT

    by_value = defaultdict(list)
    clock_nets = set()
    for instance, (master, connections) in layout.instances.items():
        cell = cells[master]
        for pin, net in connections.items():
            if pin in cell.clock_pins:
                clock_nets.add(net)
    for net in layout.drivers:
        if net in clock_nets:
            continue
        driver = layout.drivers.get(net)
        if driver and layout.instances[driver[0]][0] in ANTENNA_CELLS:
            continue
        value = layout_sim.value(net)
        if not distinct(value):
            continue
        by_value[value].append(net)
    progress(f"{len(by_value)} distinct values among the layout's nets")

    def place_of(instance):
        return places.get(instance)

    def net_points(net):
        result = []
        driver = layout.drivers.get(net)
        for instance, pin in ([driver] if driver else []) + layout.sinks.get(net, []):
            if instance in places:
                result.append(places[instance])
        if net in pin_places:
            result.append(pin_places[net])
        return result

    # Plan the new cells
    new_cells = {}
    new_nets = set()
    realized = {}
    net_count = [0]
    cell_count = [0]

    def new_net():
        net_count[0] += 1
        name = f"{arguments.prefix}_net{net_count[0]}"
        new_nets.add(name)
        return name

    def add_cell(source_instance, master):
        cell_count[0] += 1
        name = f"{arguments.prefix}_cell{cell_count[0]}"
        new_cells[name] = {"master": master, "pins": {}, "source": source_instance}
        return name

    def realize(net):
        if net in realized:
            return realized[net]
        driver = new.drivers.get(net)
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: a constant reaches a copied cone ({net}) without a tie cell")
        value = new_sim.value(net)
        if driver is not None and driver[0] in added_registers:
            result = ("register", driver[0], driver[1])
        elif distinct(value) and value in by_value and not depends_on_added(net):
            result = ("layout", by_value[value])
        elif net in new.inputs:
            raise SystemExit(f"eco_patch: input {net} has no net in the layout")
        else:
            if driver is None:
                raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
            instance, pin = driver
            master, connections = new.instances[instance]
            if cells[master].sequential:
                raise SystemExit(f"eco_patch: register {instance} feeds a copied cone but is neither kept nor added")
            name = add_cell(instance, master)
            output = new_net()
            new_cells[name]["pins"][pin] = output
            result = ("new", output)
            realized[net] = result
            for input_pin, input_net in connections.items():
                if input_pin == pin:
                    continue
                new_cells[name]["pins"][input_pin] = realize(input_net)
        realized[net] = result
        return result

    register_names = {}
    for instance in added_registers:
        master, connections = new.instances[instance]
        twin = SCAN_TWINS.get(master, master)
        register_names[instance] = instance
        new_cells[instance] = {"master": twin, "pins": {}, "source": instance}
        for pin, net in connections.items():
            if pin in cells[master].outputs:
                new_cells[instance]["pins"][pin] = ("register", instance, pin)

    reconnect = []
    for instance, pin in changed:
        net = new_points[(instance, pin)]
        if instance == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed; a port change is outside this ECO")
        master = new.instances[instance][0]
        if pin in cells[master].clock_pins:
            continue
        target = realize(net)
        if instance in added_registers:
            new_cells[instance]["pins"][pin] = target
        else:
            reconnect.append((instance, pin, target))

    # Clock pins of new registers follow a register on the same clock net
    clock_siblings = {}
    for instance in added_registers:
        master, connections = new.instances[instance]
        for pin in cells[master].clock_pins:
            clock = connections[pin]
            siblings = [other for other, other_pin in new.sinks[clock]
                        if other not in added_registers and other in layout.instances and other_pin == pin]
            if not siblings:
                raise SystemExit(f"eco_patch: no kept register shares the clock of {instance}")
            clock_siblings[(instance, pin)] = siblings

    # Estimate places and pick among equal nets
    # Each new cell sits at the mean of what it connects to. Where several
    # layout nets carry the value needed, the one nearest the cell is used.
    attachments = defaultdict(list)
    for name, data in new_cells.items():
        for pin, target in data["pins"].items():
            if isinstance(target, str):
                attachments[target].append(name)
            elif target[0] == "new":
                attachments[target[1]].append(name)
            elif target[0] == "register":
                attachments[target].append(name)
    reconnected_at = defaultdict(list)
    for instance, pin, target in reconnect:
        if target[0] == "new" and instance in places:
            reconnected_at[target[1]].append(places[instance])
    estimate = {}

    def anchors(name):
        points = []
        for pin, target in new_cells[name]["pins"].items():
            if isinstance(target, str):
                points.extend(reconnected_at.get(target, []))
                key = target
            elif target[0] == "layout":
                candidates = [point for net in target[1] for point in net_points(net)]
                if candidates and name in estimate:
                    here = estimate[name]
                    points.append(min(candidates, key=lambda point: math.dist(point, here)))
                elif candidates:
                    points.append(candidates[0])
                continue
            elif target[0] == "new":
                key = target[1]
            else:
                key = target
            for other in attachments.get(key, []):
                if other != name and other in estimate:
                    points.append(estimate[other])
        for pin in ("CLK",):
            siblings = [places[other] for other in clock_siblings.get((name, pin), []) if other in places]
            if siblings:
                points.append((sum(point[0] for point in siblings) / len(siblings),
                               sum(point[1] for point in siblings) / len(siblings)))
        return points

    for round_number in range(30):
        updated = {}
        for name in new_cells:
            points = anchors(name)
            if points:
                updated[name] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))
        estimate.update(updated)
    unplaced = [name for name in new_cells if name not in estimate]
    if unplaced:
        raise SystemExit(f"eco_patch: no place estimate for {len(unplaced)} new cells")

    def choose(target, here):
        kind = target[0]
        if kind == "layout":
            nets = target[1]

            def cost(net):
                driver = layout.drivers.get(net)
                delay = driver is not None and layout.instances[driver[0]][0].startswith(DELAY_CELL_PREFIX)
                points = net_points(net)
                distance = min((math.dist(point, here) for point in points), default=1e9)
                return (delay, distance)
            return min(nets, key=cost)
        if kind == "new":
            return target[1]
        if kind == "register":
            return register_output_net(target[1], target[2])
        raise SystemExit(f"eco_patch: unknown target {target}")

    register_outputs = {}

    def register_output_net(instance, pin):
        key = (instance, pin)
        if key not in register_outputs:
            register_outputs[key] = new_net()
        return register_outputs[key]

    for name, data in new_cells.items():
        for pin, target in list(data["pins"].items()):
            if isinstance(target, tuple):
                data["pins"][pin] = choose(target, estimate[name])
    # Put each new flop on the nearest clock net that has room
    # Only nets as many cells deep in the tree as most of the flops' own are
    # used, since a short branch of the tree reaches its sinks far earlier.
    def clock_depth(net):
        depth = 0
        while net in layout.drivers:
            instance, _ = layout.drivers[net]
            master, connections = layout.instances[instance]
            inputs = [other for pin, other in connections.items() if pin not in cells[master].outputs]
            if not inputs:
                break
            net = inputs[0] if len(inputs) == 1 else connections.get("CLK", inputs[0])
            depth += 1
        return depth

    clock_load = {}
    for (instance, pin), siblings in clock_siblings.items():
        here = estimate[instance]
        nets = {}
        depths = defaultdict(int)
        for other in siblings:
            net = layout.instances[other][1][pin]
            depths[clock_depth(net)] += 1
            if other in places:
                nets[net] = min(nets.get(net, 1e9), math.dist(places[other], here))
        usual = max(depths, key=depths.get)
        nets = {net: distance for net, distance in nets.items() if clock_depth(net) == usual}
        for net in sorted(nets, key=nets.get):
            load = clock_load.setdefault(net, len(layout.sinks.get(net, [])))
            if load < arguments.clock_fanout:
                clock_load[net] = load + 1
                new_cells[instance]["pins"][pin] = net
                report.append(f"clock of {instance} from {net}, {nets[net]:.0f} um away, {usual} cells deep, "
                              f"now {load + 1} sinks")
                break
        else:
            raise SystemExit(f"eco_patch: no clock net of {instance} has room for another sink")
    reconnections = []
    for instance, pin, target in reconnect:
        here = places.get(instance)
        reconnections.append((instance, pin, choose(target, here)))

    # Sweep what lost its loads
    loads = {net: [sink for sink in sinks] for net, sinks in layout.sinks.items()}
    for instance, pin, net in reconnections:
        old = layout.instances[instance][1][pin]
        loads[old] = [sink for sink in loads.get(old, []) if sink != (instance, pin)]
    used = set()
    for data in new_cells.values():
        used.update(net for net in data["pins"].values())
    for instance, pin, net in reconnections:
        used.add(net)
    removed = set(removed_registers)
    for instance in removed_registers:
        for pin, net in layout.instances[instance][1].items():
            loads[net] = [sink for sink in loads.get(net, []) if sink[0] != instance]
    changed_sweep = True
    while changed_sweep:
        changed_sweep = False
        for instance, (master, connections) in layout.instances.items():
            if instance in removed:
                continue
            cell = cells[master]
            if cell.sequential or master in ANTENNA_CELLS or not cell.outputs:
                continue
            outputs = [net for pin, net in connections.items() if pin in cell.outputs]
            live = False
            for net in outputs:
                if net in used or net in layout.outputs:
                    live = True
                    break
                if any(layout.instances[sink][0] not in ANTENNA_CELLS and sink not in removed
                       for sink, _ in loads.get(net, [])):
                    live = True
                    break
            if live:
                continue
            removed.add(instance)
            changed_sweep = True
            for pin, net in connections.items():
                if pin not in cell.outputs:
                    loads[net] = [sink for sink in loads.get(net, []) if sink[0] != instance]
    for instance, (master, connections) in layout.instances.items():
        if master in ANTENNA_CELLS:
            net = connections.get("A")
            driver = layout.drivers.get(net)
            alive = (driver is None or driver[0] not in removed) and any(
                sink not in removed and layout.instances[sink][0] not in ANTENNA_CELLS for sink, _ in loads.get(net, []))
            if not alive:
                removed.add(instance)

    # Stitch the new registers into the nearest chain of the scan clock
    chains = read_chains(arguments.chains)
    scan_in = {}
    scan_enable = {}
    for instance in added_registers:
        here = estimate[instance]
        best = None
        for chain_index, (number, clock, flops) in enumerate(chains):
            if clock != arguments.scan_clock:
                continue
            for position, flop in enumerate(flops[:-1]):
                if flop in places and flops[position + 1] in layout.instances:
                    distance = math.dist(places[flop], here)
                    if best is None or distance < best[0]:
                        best = (distance, chain_index, position)
        if best is None:
            raise SystemExit(f"eco_patch: no chain of clock {arguments.scan_clock} for {instance}")
        _, chain_index, position = best
        number, clock, flops = chains[chain_index]
        following = flops[position + 1]
        following_connections = layout.instances[following][1] if following in layout.instances else None
        if following in added_registers:
            scan_net = new_cells[following]["pins"]["SCD"]
            enable = new_cells[following]["pins"]["SCE"]
        else:
            scan_net = following_connections["SCD"]
            enable = following_connections["SCE"]
        new_cells[instance]["pins"]["SCD"] = scan_net
        new_cells[instance]["pins"]["SCE"] = enable
        output = new_cells[instance]["pins"].get("Q") or register_output_net(instance, "Q")
        new_cells[instance]["pins"]["Q"] = output
        if following in added_registers:
            new_cells[following]["pins"]["SCD"] = output
        else:
            reconnections.append((following, "SCD", output))
        flops.insert(position + 1, instance)
        report.append(f"scan: {instance} into chain {number} after {flops[position]}")
    for number, clock, flops in chains:
        if len(flops) > 2000:
            raise SystemExit(f"eco_patch: chain {number} would hold {len(flops)} flops")
    write_chains(arguments.chains_output, chains)

    # Write the change list
    counts = defaultdict(int)
    for data in new_cells.values():
        counts[data["master"]] += 1
    with open(arguments.output, "w") as output:
        output.write("# Generated by flow/eco_patch.py from the new synthesized netlist and the\n")
        output.write("# layout's netlist; rerun make eco rather than editing this file.\n\n")
        output.write("set eco_removed {\n")
        for instance in sorted(removed):
            output.write(f"    {tcl_word(instance)}\n")
        output.write("}\n\nset eco_nets {\n")
        for net in sorted(new_nets):
            output.write(f"    {tcl_word(net)}\n")
        output.write("}\n\nset eco_cells {\n")
        for name, data in new_cells.items():
            x, y = estimate[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(data["pins"].items()))
            output.write(f"    {{{tcl_word(name)} {data['master']} {x:.3f} {y:.3f} {{{pins}}}}}\n")
        output.write("}\n\nset eco_reconnect {\n")
        for instance, pin, net in reconnections:
            output.write(f"    {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        output.write("}\n")

    with open(arguments.report, "w") as output:
        output.write(f"end points compared: {len(new_points)}\n")
        output.write(f"end points changed: {len(changed)}\n")
        output.write(f"registers added: {len(added_registers)}\n")
        output.write(f"registers removed: {len(removed_registers)}\n")
        output.write(f"cells added: {len(new_cells)}\n")
        output.write(f"cells removed: {len(removed)}\n")
        output.write(f"pins reconnected: {len(reconnections)}\n")
        for master, count in sorted(counts.items()):
            output.write(f"  {count:5d} {master}\n")
        for line in report:
            output.write(line + "\n")
    progress(f"{len(new_cells)} cells to add, {len(removed)} to remove, {len(reconnections)} pins to reconnect")


if __name__ == "__main__":
    main()
