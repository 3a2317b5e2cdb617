#!/usr/bin/env python3
"""Spare cell mapping of a metal-only ECO

Maps release 2.3's output stall status (STATUS bit 12) onto the spare
groups of the routed release 2.2 block. Every net that the change joins is
found in the routed netlist by its function: every register output, macro
output and input port gets a random value, each net's value is computed
through the cells' Liberty functions, and a net matches a wanted signal when
their values agree on every bit. Each spare group is the nearest unused
group of its domain to the register that anchors it, and each joined net is
the nearest net of that function with room for one more load. The result is
a Tcl file of plain data for flow/eco_spares.tcl and a report.
"""

import argparse
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import MASK, Simulator, read_def_places, read_liberty, read_netlist  # noqa: E402

MAX_FANOUT = 8
SPARE_PREFIX = "spare_"


def progress(text):
    print(f"eco_spares: {text}", flush=True)


def register_value(netlist, simulator, name):
    if name not in netlist.instances:
        raise SystemExit(f"eco_spares: no register {name} in the routed netlist")
    value = simulator.value(netlist.instances[name][1]["Q"])
    # A register that resets to 1 is a reset-to-0 cell holding the complement
    if "_PP1" in name and netlist.instances[name][0].startswith("sg13g2_sdfrbp"):
        value ^= MASK
    return value


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Pins under other nets' wiring
# A metal-only change holds every other net's wiring, so a spare pin that a
# Metal2 wire of another net crosses cannot take a via, and the group of
# that spare cannot serve.

METAL2_HALF_WIDTH = 0.1
PIN_OVERLAP = 0.05


def read_cell_pins(path, masters):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        if match.group(1) not in masters:
            continue
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            layers = re.split(r"LAYER ", pin.group(2))
            rects = []
            for layer in layers[1:]:
                if layer.startswith("Metal1"):
                    rects += [tuple(map(float, rect.groups()))
                              for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", layer)]
            pins[pin.group(1)] = rects
        cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def read_placements(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    orientations = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)", text, re.M):
        orientations[match.group(1).replace("\\", "")] = match.group(2)
    wires = []
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    net = None
    for line in section.split("\n"):
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
        for segment in re.finditer(r"Metal2 \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line):
            x1, y1 = int(segment.group(1)), int(segment.group(2))
            x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
            y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
            wires.append((net, min(x1, x2) / units - METAL2_HALF_WIDTH, min(y1, y2) / units - METAL2_HALF_WIDTH,
                          max(x1, x2) / units + METAL2_HALF_WIDTH, max(y1, y2) / units + METAL2_HALF_WIDTH))
    return orientations, wires


def placed_rect(rect, width, height, orientation, origin):
    x0, y0, x1, y1 = rect
    if orientation == "FS":
        y0, y1 = height - y1, height - y0
    elif orientation == "FN":
        x0, x1 = width - x1, width - x0
    elif orientation == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orientation != "N":
        raise SystemExit(f"eco_spares: orientation {orientation} is not handled")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--spare-plan", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    layout = read_netlist(arguments.layout_netlist, cells, "routed netlist")
    places, pin_places, _ = read_def_places(arguments.layout_def)
    simulator = Simulator(layout, cells)
    report = []

    def place_of(instance):
        if instance == "port":
            return None
        return places.get(instance)

    # Seed the access registers
    # A uniform random address hits STATUS once in 256 samples, too rarely to
    # match its decode, so half the samples carry address 0x02.
    def seed(name, value):
        simulator.values[layout.instances[name][1]["Q"]] = value

    seeded = random.Random(2)
    status_half = seeded.getrandbits(eco_patch.WIDTH)
    for bit in range(25):
        value = seeded.getrandbits(eco_patch.WIDTH)
        if 16 <= bit < 24:
            forced = MASK if bit == 17 else 0
            value = (status_half & forced) | ((MASK ^ status_half) & value)
        seed(f"u_ring_node.request_word[{bit}]$_DFF_P_", value)
    for name in ("u_registers.u_request_sync.sync_q$_DFF_PP0_", "u_registers.request_seen_q$_DFFE_PP1P_"):
        seed(name, seeded.getrandbits(eco_patch.WIDTH))

    # Compute every net of the routed netlist
    progress("computing every net of the routed netlist")
    by_value = {}
    for net in layout.drivers:
        value = simulator.value(net)
        by_value.setdefault(value, []).append(net)
    for port in layout.inputs:
        by_value.setdefault(simulator.value(port), []).append(port)
    progress(f"{len(by_value)} distinct values over {len(layout.drivers) + len(layout.inputs)} nets")

    # Wanted signals of the change, from the registers that the RTL names
    request_word = [register_value(layout, simulator, f"u_ring_node.request_word[{bit}]$_DFF_P_") for bit in range(25)]
    request_at_core = register_value(layout, simulator, "u_registers.u_request_sync.sync_q$_DFF_PP0_")
    request_seen = register_value(layout, simulator, "u_registers.request_seen_q$_DFFE_PP1P_")
    out_valid = register_value(layout, simulator, "u_chip_out.out_valid_q$_DFFE_PP0P_")
    tready = simulator.value("m_axis_tready")

    address_is_status = MASK
    for bit in range(8):
        field = request_word[16 + bit]
        address_is_status &= field if bit == 1 else MASK ^ field
    perform = request_at_core & (MASK ^ request_seen)
    status_write = perform & request_word[24] & address_is_status
    wanted = {
        "status_write_n": MASK ^ status_write,
        "write_data_12": request_word[12],
        "status_select": address_is_status,
        "out_valid": out_valid,
        "out_valid_n": MASK ^ out_valid,
        "tready": tready,
        "stall": out_valid & (MASK ^ tready),
        "core_reset": simulator.value(layout.instances["u_registers.status_q[11]$_DFF_PP0_"][1]["RESET_B"]),
    }
    if simulator.value(layout.instances["u_chip_out.out_valid_q$_DFFE_PP0P_"][1]["RESET_B"]) != wanted["core_reset"]:
        raise SystemExit("eco_spares: the chip output and the status register have different resets")
    for name, value in wanted.items():
        ones = bin(value).count("1")
        if min(ones, eco_patch.WIDTH - ones) < eco_patch.MATCH_SUPPORT:
            raise SystemExit(f"eco_spares: {name} has only {ones} ones in {eco_patch.WIDTH} samples, too few to match")

    def candidates(name):
        found = []
        for net in by_value.get(wanted[name], []):
            if net.startswith(SPARE_PREFIX) or net.startswith("sg13g2_tie"):
                continue
            found.append(net)
        return found

    def net_pins(net):
        pins = []
        driver = layout.drivers.get(net)
        if driver:
            pins.append(driver)
        pins.extend(layout.sinks.get(net, []))
        return pins

    def net_points(net):
        points = []
        for instance, _ in net_pins(net):
            place = place_of(instance)
            if place:
                points.append(place)
        if net in pin_places:
            points.append(pin_places[net])
        return points

    def nearest_net(name, point, loads=1):
        best = None
        for net in candidates(name):
            sinks = len(layout.sinks.get(net, []))
            if net in layout.outputs:
                sinks += 1
            if sinks + loads > MAX_FANOUT:
                continue
            points = net_points(net)
            if not points:
                continue
            reach = min(distance(point, other) for other in points)
            if best is None or reach < best[1]:
                best = (net, reach, sinks)
        if best is None:
            raise SystemExit(f"eco_spares: no net carries {name} with room for {loads} more loads")
        report.append(f"net {name}: {best[0]} ({best[2]} sinks, {best[1]:.1f} um from the group; "
                      f"{len(candidates(name))} nets carry it)")
        return best[0]

    # Spare groups by query
    groups = {}
    with open(arguments.spare_plan) as plan:
        for row in csv.DictReader(line for line in plan if not line.startswith("#")):
            groups[row["group"]] = (row["domain"], float(row["x_um"]), float(row["y_um"]))
    used = set()

    def group_cells(group):
        members = {}
        for instance, (master, _) in layout.instances.items():
            if instance.startswith(group + "_"):
                members[instance[len(group) + 1:]] = instance
        return members

    spare_masters = {master for instance, (master, _) in layout.instances.items() if instance.startswith(SPARE_PREFIX)}
    cell_pins = read_cell_pins(arguments.cell_lef, spare_masters)
    orientations, metal2_wires = read_placements(arguments.layout_def)

    def blocked_pin(members, needed):
        own = set()
        for instance in members.values():
            own.update(layout.instances[instance][1].values())
        for kind, pins in needed.items():
            instance = members.get(kind)
            if instance is None:
                return f"no {kind}"
            width, height, shapes = cell_pins[layout.instances[instance][0]]
            for pin in pins:
                for rect in shapes[pin]:
                    x0, y0, x1, y1 = placed_rect(rect, width, height, orientations[instance], place_of(instance))
                    for net, a, b, c, d in metal2_wires:
                        if net in own:
                            continue
                        if min(x1, c) - max(x0, a) > PIN_OVERLAP and min(y1, d) - max(y0, b) > PIN_OVERLAP:
                            return f"pin {pin} of {instance} lies under {net} on Metal2"
        return None

    def nearest_group(domain, point, needed):
        best = None
        for group, (group_domain, x, y) in groups.items():
            if group_domain != domain or group in used:
                continue
            members = group_cells(group)
            blocked = blocked_pin(members, needed)
            if blocked:
                report.append(f"group {group} passed over: {blocked}")
                continue
            register = members.get("reg_0")
            place = place_of(register) if register else (x, y)
            reach = distance(point, place)
            if best is None or reach < best[1]:
                best = (group, reach, members, place)
        used.add(best[0])
        report.append(f"group {best[0]}: register at ({best[3][0]:.1f}, {best[3][1]:.1f}) um, "
                      f"{best[1]:.1f} um from its anchor")
        return best[0], best[2], best[3]

    connections = []
    new_nets = []

    def connect(instance, pin, net):
        connections.append((instance, pin, net))

    def new_net(name):
        new_nets.append(name)
        return name

    # Stall stage beside the chip output
    anchor = "u_chip_out.out_valid_q$_DFFE_PP0P_"
    stage_group, stage, stage_place = nearest_group("clk", place_of(anchor), {
        "nor2_0": ["A", "B", "Y"], "reg_0": ["D", "RESET_B", "Q"], "inv_1": ["A", "Y"]})
    stage_register = stage["reg_0"]
    stall_net = None
    if candidates("stall"):
        stall_net = nearest_net("stall", stage_place)
    else:
        valid_n = nearest_net("out_valid_n", stage_place) if candidates("out_valid_n") else None
        if valid_n is None:
            valid_n = new_net("eco2_out_valid_n")
            connect(stage["inv_0"], "A", nearest_net("out_valid", stage_place))
            connect(stage["inv_0"], "Y", valid_n)
        stall_net = new_net("eco2_stall")
        connect(stage["nor2_0"], "A", valid_n)
        connect(stage["nor2_0"], "B", nearest_net("tready", stage_place))
        connect(stage["nor2_0"], "Y", stall_net)
    connect(stage_register, "D", stall_net)
    connect(stage_register, "RESET_B", nearest_net("core_reset", stage_place))
    stalled_q = layout.instances[stage_register][1]["Q"]
    stalled_n = new_net("eco2_stalled_n")
    connect(stage["inv_1"], "A", stalled_q)
    connect(stage["inv_1"], "Y", stalled_n)

    # Sticky bit and read merge beside the registers
    anchor = "u_registers.response_word[12]$_DFF_P_"
    status_group, status, status_place = nearest_group("clk", place_of(anchor), {
        "inv_1": ["A", "Y"], "o21ai_0": ["A1", "A2", "B1", "Y"], "nand2_1": ["A", "B", "Y"],
        "reg_0": ["D", "RESET_B", "Q"], "a21oi_0": ["A1", "A2", "B1", "Y"], "inv_0": ["A", "Y"]})
    status_register = status["reg_0"]
    status_q = layout.instances[status_register][1]["Q"]
    # hold the bit unless a write of 1 reaches it: ~(q & (~write | ~data))
    data_n = new_net("eco2_write_data_12_n")
    connect(status["inv_1"], "A", nearest_net("write_data_12", status_place))
    connect(status["inv_1"], "Y", data_n)
    hold_n = new_net("eco2_hold_n")
    connect(status["o21ai_0"], "A1", nearest_net("status_write_n", status_place))
    connect(status["o21ai_0"], "A2", data_n)
    connect(status["o21ai_0"], "B1", status_q)
    connect(status["o21ai_0"], "Y", hold_n)
    status_d = new_net("eco2_status_d")
    connect(status["nand2_1"], "A", stalled_n)
    connect(status["nand2_1"], "B", hold_n)
    connect(status["nand2_1"], "Y", status_d)
    connect(status_register, "D", status_d)
    connect(status_register, "RESET_B", nearest_net("core_reset", status_place))

    response = anchor
    old_read = layout.instances[response][1]["D"]
    read_n = new_net("eco2_read_n")
    connect(status["a21oi_0"], "A1", nearest_net("status_select", status_place))
    connect(status["a21oi_0"], "A2", status_q)
    connect(status["a21oi_0"], "B1", old_read)
    connect(status["a21oi_0"], "Y", read_n)
    read_d = new_net("eco2_read_d")
    connect(status["inv_0"], "A", read_n)
    connect(status["inv_0"], "Y", read_d)
    connect(response, "D", read_d)

    # Nets whose pins change
    changed = set(new_nets)
    for instance, pin, net in connections:
        changed.add(net)
        master, pins = layout.instances[instance]
        old = pins.get(pin)
        if old and old not in ("1'b0", "1'b1"):
            changed.add(old)
    changed.discard("1'b0")
    changed.discard("1'b1")
    report.append(f"{len(connections)} pins connected, {len(new_nets)} new nets, {len(changed)} nets whose pins change")

    # Wire lengths from each group to the pins that it joins
    for instance, pin, net in connections:
        here = place_of(instance)
        others = [point for point in net_points(net) if point != here] if net not in new_nets else []
        reach = min((distance(here, point) for point in others), default=0.0)
        report.append(f"pin {instance}/{pin} -> {net}: nearest existing pin {reach:.1f} um")

    with open(arguments.output, "w") as output:
        output.write("# Written by flow/eco_spares.py\n")
        output.write("set eco_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in new_nets) + "}\n")
        output.write("set eco_connections {\n")
        for instance, pin, net in connections:
            output.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        output.write("}\n")
        output.write("set eco_changed_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(changed)) + "}\n")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    for line in report:
        progress(line)


if __name__ == "__main__":
    main()
