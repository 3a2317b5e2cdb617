#!/usr/bin/env python3
# DC electromigration check of the power grid

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

# Kit current limits
# The limits are typed from the SG13G2 Process Specification (Rev. 1.2),
# section 2.15 "Maximum Current Densities", which is the kit's document of
# record for them. They hold for 11 years at 105 C. Wires have a fixed
# current up to a threshold width and a current per um of width above it.
# The DCCURRENTDENSITY values of the technology LEF carry only the per-um and
# per-cut figures, so they are compared with this table as a cross-check.
# Layer: (mA per um above the threshold, fixed mA up to it, threshold um, lowest width um)
WIRE_LIMITS_105C = {
    "Metal1": (1.0, 0.36, 0.36, 0.16),
    "Metal2": (2.0, 0.6, 0.3, 0.2),
    "Metal3": (2.0, 0.6, 0.3, 0.2),
    "Metal4": (2.0, 0.6, 0.3, 0.2),
    "Metal5": (2.0, 0.6, 0.3, 0.2),
    "TopMetal1": (15.0, None, None, None),
    "TopMetal2": (16.0, None, None, None),
}

# Cut layer: mA per cut
CUT_LIMITS_105C = {
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

# Temperature conversion
# The specification's junction temperature is 125 C, and the kit gives its
# limits at 105 C with no activation energy. They are scaled by Black's
# equation for the same lifetime, J2/J1 = exp(Ea/(n k) (1/T2 - 1/T1)), with
# Ea = 0.9 eV and n = 2, the high end of the activation energies published for
# aluminium-copper lines, so that the scaling errs on the safe side.
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
KIT_KELVIN = 105.0 + 273.15
CHECK_KELVIN = 125.0 + 273.15
DERATING = math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / CHECK_KELVIN - 1.0 / KIT_KELVIN))

# The current solver joins nodes closer than this on a layer (10 tracks, at
# most 10 um), so a via's nodes may lie up to that far from its centre.
NODE_PITCH_TRACKS = 10
NODE_PITCH_MAX_UM = 10.0
VIA_SEARCH_STEPS = 4

SHAPE_NAMES = {"FOLLOWPIN": "rail", "STRIPE": "strap", "DRCFILL": "fill patch", "RING": "ring"}
BIN = 8000
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def tokens_of(path):
    with open(path) as stream:
        for line in stream:
            if "#" in line:
                line = line[:line.index("#")]
            yield from line.split()


def statements(tokens, end_word):
    # Yield the tokens of each ';' statement up to END end_word
    statement = []
    for token in tokens:
        if token == "END" and not statement:
            word = next(tokens)
            if word != end_word:
                fail(f"unexpected END {word} in {end_word}")
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    fail(f"{end_word} section has no END")


# Technology LEF
def read_tech_lef(path):
    layers = []
    info = {}
    tokens = tokens_of(path)
    name = None
    for token in tokens:
        if name is None:
            keyword = token.upper()
            if keyword == "LAYER":
                name = next(tokens)
                if name in info:
                    fail(f"{path}: layer {name} is defined twice")
                info[name] = {"type": None, "pitch": None, "density": None}
            elif keyword in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                skip_named_block(tokens, next(tokens))
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                skip_named_block(tokens, token)
            continue
        if token == "END":
            word = next(tokens)
            if word == name:
                layers.append(name)
                name = None
            continue
        if token == "TYPE":
            info[name]["type"] = next(tokens)
        elif token == "PITCH":
            info[name]["pitch"] = float(next(tokens))
        elif token == "DCCURRENTDENSITY":
            if next(tokens) != "AVERAGE":
                fail(f"{path}: only DCCURRENTDENSITY AVERAGE is read ({name})")
            value = next(tokens)
            if value == "WIDTH" or value == "CUTAREA":
                fail(f"{path}: a table of DCCURRENTDENSITY on {name} is not read")
            info[name]["density"] = float(value)
    stack = [layer for layer in layers if info[layer]["type"] in ("ROUTING", "CUT")]
    return stack, info


def cross_check_lef(info):
    lines = []
    for layer, (per_um, _fixed, _threshold, _lowest) in WIRE_LIMITS_105C.items():
        lines.append((layer, per_um, info.get(layer, {}).get("density")))
    for layer, per_cut in CUT_LIMITS_105C.items():
        lines.append((layer, per_cut, info.get(layer, {}).get("density")))
    for layer, typed, lef in lines:
        if lef is None:
            print(f"em: the technology LEF gives no DCCURRENTDENSITY for {layer}")
        elif abs(typed - lef) > 1e-9:
            fail(f"{layer}: typed limit {typed} differs from the technology LEF's {lef}")


# Cell and macro LEF
def read_cell_lef(path, dbu, pin_names, masters):
    tokens = tokens_of(path)
    macro = None
    pin = None
    layer = None
    in_port = False
    for token in tokens:
        if macro is None:
            if token.upper() == "PROPERTYDEFINITIONS":
                skip_named_block(tokens, token)
            elif token.upper() == "MACRO":
                macro = next(tokens)
                masters[macro] = {"size": None, "origin": (0, 0), "pins": defaultdict(list), "bad": set()}
            continue
        entry = masters[macro]
        if pin is None:
            if token == "SIZE":
                width = float(next(tokens))
                next(tokens)
                height = float(next(tokens))
                entry["size"] = (round(width * dbu), round(height * dbu))
            elif token == "ORIGIN":
                entry["origin"] = (round(float(next(tokens)) * dbu), round(float(next(tokens)) * dbu))
            elif token == "PIN":
                pin = next(tokens)
            elif token == "OBS":
                skip_block(tokens)
            elif token == "END":
                if next(tokens) == macro:
                    macro = None
            continue
        if token == "END":
            if in_port:
                in_port = False
                continue
            word = next(tokens)
            if word == pin:
                pin = None
            continue
        if token == "PORT":
            in_port = True
            layer = None
        elif in_port and token == "LAYER":
            layer = next(tokens)
        elif in_port and token == "RECT":
            values = [next(tokens) for _ in range(4)]
            if values[0] == "MASK":
                values = values[2:] + [next(tokens), next(tokens)]
            if pin in pin_names:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
                entry["pins"][pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif in_port and token in ("POLYGON", "VIA", "PATH"):
            entry["bad"].add(pin)


def skip_block(tokens):
    for token in tokens:
        if token == "END":
            return


def skip_named_block(tokens, name):
    previous = None
    for token in tokens:
        if previous == "END" and token == name:
            return
        previous = token
    fail(f"block {name} has no END")


def skip_statement(tokens):
    for token in tokens:
        if token == ";":
            return


def place_rect(rect, placement, size, origin):
    x1, y1, x2, y2 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    px, py, orient = placement
    width, height = size
    if orient == "N":
        return px + x1, py + y1, px + x2, py + y2
    if orient == "S":
        return px + width - x2, py + height - y2, px + width - x1, py + height - y1
    if orient == "FN":
        return px + width - x2, py + y1, px + width - x1, py + y2
    if orient == "FS":
        return px + x1, py + height - y2, px + x2, py + height - y1
    fail(f"orientation {orient} is not handled")


# DEF
class Layout:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.components = {}
        self.rects = {net: defaultdict(list) for net in NETS}
        self.cuts = {net: defaultdict(list) for net in NETS}
        self.connections = {net: [] for net in NETS}


def parse_point(tokens, index, last):
    if tokens[index] != "(":
        fail(f"expected a point at {' '.join(tokens[index:index + 4])}")
    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    if tokens[index + 3] == ")":
        return (x, y, None), index + 4
    if tokens[index + 4] == ")":
        return (x, y, int(tokens[index + 3])), index + 5
    fail(f"unparsed point {' '.join(tokens[index:index + 5])}")


def read_via_definition(statement, layout):
    name = statement[1]
    fields = {}
    rects = []
    index = 2
    while index < len(statement):
        if statement[index] != "+":
            fail(f"via {name}: unparsed token {statement[index]}")
        key = statement[index + 1]
        index += 2
        if key == "RECT":
            layer = statement[index]
            (x1, y1, _), index = parse_point(statement, index + 1, (0, 0))
            (x2, y2, _), index = parse_point(statement, index, (0, 0))
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                 "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
        if count is None:
            fail(f"via {name}: {key} is not handled")
        fields[key] = statement[index:index + count]
        index += count
    if rects:
        layout.vias[name] = rects
        return
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left = origin_x - array_x // 2
    low = origin_y - array_y // 2
    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                        (top, top_x, top_y, offsets[2], offsets[3])):
        rects.append((layer, left - enclose_x + shift_x, low - enclose_y + shift_y,
                      left + array_x + enclose_x + shift_x, low + array_y + enclose_y + shift_y))
    layout.vias[name] = rects


def add_via(layout, net, name, x, y, cut_layers):
    if name not in layout.vias:
        fail(f"{net}: via {name} is not defined in the DEF's VIAS")
    shapes = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in layout.vias[name]]
    cut_shapes = [shape for shape in shapes if shape[0] in cut_layers]
    if not cut_shapes or len({shape[0] for shape in cut_shapes}) != 1:
        fail(f"{net}: via {name} does not have one cut layer")
    box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
    metal = sorted({shape[0] for shape in shapes if shape[0] not in cut_layers})
    layout.cuts[net][cut_shapes[0][0]].append({
        "name": name, "x": x, "y": y, "cuts": len(cut_shapes), "box": box, "metal": metal, "hit": 0})
    for layer, x1, y1, x2, y2 in shapes:
        if layer not in cut_layers:
            layout.rects[net][layer].append((x1, y1, x2, y2, f"enclosure of {name}"))


def read_special_net(statement, layout, cut_layers):
    net = statement[1]
    if net not in NETS:
        return
    index = 2
    while index < len(statement) and statement[index] == "(":
        close = statement.index(")", index)
        layout.connections[net].append(tuple(statement[index + 1:close]))
        index = close + 1
    layer = None
    width = 0
    kind = "wire"
    last = (0, 0)
    points = []

    def flush():
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = sorted((x1, x2))
                extend_low, extend_high = (e1, e2) if x1 <= x2 else (e2, e1)
                layout.rects[net][layer].append((low - (extend_low or 0), y1 - half, high + (extend_high or 0),
                                                 y1 + half, kind))
            elif x1 == x2:
                low, high = sorted((y1, y2))
                extend_low, extend_high = (e1, e2) if y1 <= y2 else (e2, e1)
                layout.rects[net][layer].append((x1 - half, low - (extend_low or 0), x1 + half,
                                                 high + (extend_high or 0), kind))
            else:
                fail(f"{net}: diagonal wire on {layer} at {x1} {y1}")
        points.clear()

    while index < len(statement):
        token = statement[index]
        if token == "+":
            key = statement[index + 1]
            index += 2
            if key in ("USE", "SOURCE", "WEIGHT"):
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER"):
                flush()
                layer, width = statement[index], int(statement[index + 1])
                kind = "wire"
                index += 2
            elif key == "SHAPE":
                kind = SHAPE_NAMES.get(statement[index], statement[index].lower())
                index += 1
            elif key == "RECT":
                flush()
                rect_layer = statement[index]
                (x1, y1, _), index = parse_point(statement, index + 1, last)
                (x2, y2, _), index = parse_point(statement, index, last)
                layout.rects[net][rect_layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "rect"))
            else:
                fail(f"{net}: special wiring keyword {key} is not handled")
        elif token == "NEW":
            flush()
            layer, width = statement[index + 1], int(statement[index + 2])
            kind = "wire"
            index += 3
        elif token == "(":
            point, index = parse_point(statement, index, last)
            last = point[:2]
            points.append(point)
        elif token in layout.vias:
            add_via(layout, net, token, last[0], last[1], cut_layers)
            index += 1
        else:
            fail(f"{net}: unparsed special wiring token {token}")
    flush()


def read_pin(statement, layout):
    name = statement[1]
    if "NET" in statement:
        net = statement[statement.index("NET") + 1]
    else:
        net = name
    if net not in NETS:
        return
    ports = []
    current = None
    index = 2
    while index < len(statement):
        token = statement[index]
        if token == "+" and statement[index + 1] == "PORT":
            current = {"rects": [], "place": None}
            ports.append(current)
            index += 2
        elif token == "+" and statement[index + 1] == "LAYER":
            if current is None:
                current = {"rects": [], "place": None}
                ports.append(current)
            layer = statement[index + 2]
            index += 3
            if statement[index] == "+":
                fail(f"pin {name}: layer options are not handled")
            (x1, y1, _), index = parse_point(statement, index, (0, 0))
            (x2, y2, _), index = parse_point(statement, index, (0, 0))
            current["rects"].append((layer, x1, y1, x2, y2))
        elif token == "+" and statement[index + 1] in ("FIXED", "PLACED", "COVER"):
            if current is None:
                fail(f"pin {name}: placement before any port")
            (x, y, _), index = parse_point(statement, index + 2, (0, 0))
            current["place"] = (x, y, statement[index])
            index += 1
        elif token == "+" and statement[index + 1] in ("POLYGON", "VIA"):
            fail(f"pin {name}: {statement[index + 1]} is not handled")
        else:
            index += 1
    for port in ports:
        if port["place"] is None:
            fail(f"pin {name}: a port has no placement")
        x, y, orient = port["place"]
        for layer, x1, y1, x2, y2 in port["rects"]:
            if orient == "N":
                box = (x + x1, y + y1, x + x2, y + y2)
            elif orient == "S":
                box = (x - x2, y - y2, x - x1, y - y1)
            elif orient == "FN":
                box = (x - x2, y + y1, x - x1, y + y2)
            elif orient == "FS":
                box = (x + x1, y - y2, x + x2, y - y1)
            else:
                fail(f"pin {name}: orientation {orient} is not handled")
            layout.rects[net][layer].append((*box, "block pin"))


def read_def(path, cut_layers):
    layout = Layout()
    tokens = tokens_of(path)
    for token in tokens:
        # Read sections by the keyword that opens a statement
        if token == "END":
            next(tokens)
        elif token == "UNITS":
            next(tokens)
            next(tokens)
            layout.dbu = int(next(tokens))
            skip_statement(tokens)
        elif token == "VIAS":
            skip_statement(tokens)
            for statement in statements(tokens, "VIAS"):
                read_via_definition(statement, layout)
        elif token == "COMPONENTS":
            skip_statement(tokens)
            for statement in statements(tokens, "COMPONENTS"):
                name, master = statement[1], statement[2]
                for key in ("PLACED", "FIXED", "COVER"):
                    if key in statement:
                        at = statement.index(key)
                        layout.components[name] = (master, (int(statement[at + 2]), int(statement[at + 3]),
                                                            statement[at + 5]))
                        break
        elif token == "PINS":
            skip_statement(tokens)
            for statement in statements(tokens, "PINS"):
                read_pin(statement, layout)
        elif token == "SPECIALNETS":
            skip_statement(tokens)
            for statement in statements(tokens, "SPECIALNETS"):
                read_special_net(statement, layout, cut_layers)
        elif token in ("NETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
                       "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"):
            skip_named_block(tokens, token)
        else:
            skip_statement(tokens)
    if layout.dbu is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for net in NETS:
        if not layout.connections[net] and not layout.rects[net]:
            fail(f"{path}: no special net {net}")
    return layout


def add_instance_pins(layout, masters, sram_lef_dir, pin_names):
    counts = defaultdict(int)
    by_pin = {net: defaultdict(set) for net in NETS}
    for net in NETS:
        for connection in layout.connections[net]:
            if len(connection) != 2:
                fail(f"{net}: unparsed connection {connection}")
            instance, pin = connection
            if instance != "PIN":
                by_pin[net][pin].add(instance)
    for name, (master, placement) in layout.components.items():
        if master not in masters:
            path = os.path.join(sram_lef_dir, master + ".lef")
            if not os.path.exists(path):
                fail(f"no LEF for master {master} of {name}")
            read_cell_lef(path, layout.dbu, pin_names, masters)
            if master not in masters:
                fail(f"{path} has no MACRO {master}")
            masters[master]["sram"] = True
        entry = masters[master]
        for net in NETS:
            for pin, instances in by_pin[net].items():
                if pin not in entry["pins"] or ("*" not in instances and name not in instances):
                    continue
                if pin in entry["bad"]:
                    fail(f"{master} pin {pin} has shapes other than rectangles")
                kind = "SRAM pin " + pin if entry.get("sram") else "cell pin"
                for layer, *rect in entry["pins"][pin]:
                    layout.rects[net][layer].append((*place_rect(rect, placement, entry["size"], entry["origin"]),
                                                     kind))
                    counts[kind] += 1
    return counts


# Spatial index
class RectIndex:
    def __init__(self, rects):
        self.rects = rects
        self.bins = defaultdict(list)
        for number, (x1, y1, x2, y2, _kind) in enumerate(rects):
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    self.bins[(bx, by)].append(number)

    def near(self, x1, y1, x2, y2):
        found = set()
        for bx in range(min(x1, x2) // BIN, max(x1, x2) // BIN + 1):
            for by in range(min(y1, y2) // BIN, max(y1, y2) // BIN + 1):
                found.update(self.bins.get((bx, by), ()))
        return found


def clip(rect, x0, y0, x1, y1):
    # Parameter range of the closed segment inside the closed rectangle
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if delta == 0:
            if start < lower or start > upper:
                return None
            continue
        t_a = (lower - start) / delta
        t_b = (upper - start) / delta
        if t_a > t_b:
            t_a, t_b = t_b, t_a
        low = max(low, t_a)
        high = min(high, t_b)
        if low > high + 1e-12:
            return None
    return low, high


def label_rank(kind):
    # Name a rail or strap, rather than a pin or via on it, where widths tie
    if kind in SHAPE_NAMES.values() or kind == "wire":
        return 2
    return 0 if kind.endswith("pin") or kind.startswith("SRAM") else 1


def segment_width(index, x0, y0, x1, y1):
    # Narrowest drawn width met along the segment, or None where it leaves the metal
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    pieces = []
    for number in index.near(x0, y0, x1, y1):
        rect = index.rects[number]
        span = clip(rect, x0, y0, x1, y1)
        if span is None:
            continue
        width = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
        pieces.append((span[0], span[1], width, rect[4]))
    if not pieces:
        return None
    if x0 == x1 and y0 == y1:
        best = max(pieces, key=lambda piece: (piece[2], label_rank(piece[3])))
        return best[2], best[3]
    cuts = sorted({0.0, 1.0} | {p[0] for p in pieces} | {p[1] for p in pieces})
    cuts = [t for t in cuts if 0.0 <= t <= 1.0]
    narrowest = None
    for start, end in zip(cuts, cuts[1:]):
        if end - start < 1e-12:
            continue
        middle = (start + end) / 2
        covering = [p for p in pieces if p[0] - 1e-12 <= middle <= p[1] + 1e-12]
        if not covering:
            return None
        widest = max(covering, key=lambda piece: (piece[2], label_rank(piece[3])))
        if narrowest is None or widest[2] < narrowest[0]:
            narrowest = (widest[2], widest[3])
    return narrowest


def wire_limit_ma(layer, width_um):
    per_um, fixed, threshold, lowest = WIRE_LIMITS_105C[layer]
    if lowest is not None and width_um < lowest - 1e-9:
        return None
    if threshold is not None and width_um <= threshold + 1e-9:
        return fixed * DERATING
    return per_um * width_um * DERATING


# Current files
def read_currents(path, dbu):
    if not os.path.isfile(path):
        fail(f"missing current file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path} line {number}: unparsed line {row}")
            try:
                values = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu),
                          row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu), float(row[6]))
            except ValueError:
                fail(f"{path} line {number}: unparsed line {row}")
            if not math.isfinite(values[6]):
                fail(f"{path} line {number}: current is not a number")
            rows.append((number, values))
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    print(f"em: limits from the process specification, derated by {DERATING:.3f} from 105 C to 125 C")
    for path in (args.def_file, args.tech_lef, args.cell_lef):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    stack, tech = read_tech_lef(args.tech_lef)
    cross_check_lef(tech)
    print("em: the typed limits agree with the technology LEF's DCCURRENTDENSITY")
    cut_layers = {layer for layer in stack if tech[layer]["type"] == "CUT"}

    print(f"em: reading {args.def_file}")
    layout = read_def(args.def_file, cut_layers)
    pin_names = set()
    for net in NETS:
        pin_names.update(pin for instance, pin in layout.connections[net] if instance != "PIN")
    masters = {}
    read_cell_lef(args.cell_lef, layout.dbu, pin_names, masters)
    pin_counts = add_instance_pins(layout, masters, args.sram_lef_dir, pin_names)
    for net in NETS:
        wires = sum(len(rects) for rects in layout.rects[net].values())
        vias = sum(len(cuts) for cuts in layout.cuts[net].values())
        print(f"em: {net}: {wires} metal shapes and {vias} vias drawn")
    print("em: instance supply pin shapes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(pin_counts.items())))

    dbu = layout.dbu
    radius = {}
    for layer in stack:
        if tech[layer]["type"] == "ROUTING":
            pitch_um = min(NODE_PITCH_MAX_UM, NODE_PITCH_TRACKS * (tech[layer]["pitch"] or NODE_PITCH_MAX_UM))
            radius[layer] = round(pitch_um * dbu) // 2

    groups = {}
    results = []
    problems = []
    os.makedirs(args.out, exist_ok=True)
    for net in NETS:
        path = os.path.join(args.ir, f"{net}.current.csv")
        rows = read_currents(path, dbu)
        print(f"em: {net}: {len(rows)} segments in {path}")
        indexes = {layer: RectIndex(rects) for layer, rects in layout.rects[net].items()}
        via_bins = {}
        for cut, vias in layout.cuts[net].items():
            bins = defaultdict(list)
            for via in vias:
                bins[(via["x"] // BIN, via["y"] // BIN)].append(via)
                box = via["box"]
                via["single"] = max(box[2] - box[0], box[3] - box[1]) < 2 * min(radius[m] for m in via["metal"])
            via_bins[cut] = bins
        widened = 0
        strap_feed = defaultdict(float)
        for number, (layer0, x0, y0, layer1, x1, y1, current) in rows:
            where = f"{net} line {number}"
            if layer0 not in stack or layer1 not in stack:
                problems.append(f"{where}: unknown layer {layer0} or {layer1}")
                continue
            current_ma = current * 1000.0
            if layer0 == layer1:
                if layer0 not in WIRE_LIMITS_105C:
                    problems.append(f"{where}: no limit for {layer0}")
                    continue
                index = indexes.get(layer0)
                found = segment_width(index, x0, y0, x1, y1) if index else None
                if found is None:
                    problems.append(f"{where}: {layer0} segment ({x0 / dbu:.3f} {y0 / dbu:.3f}) to "
                                    f"({x1 / dbu:.3f} {y1 / dbu:.3f}) leaves the drawn metal")
                    continue
                width_um = found[0] / dbu
                limit = wire_limit_ma(layer0, width_um)
                if limit is None:
                    problems.append(f"{where}: {layer0} width {width_um:.3f} um is below the kit's table")
                    continue
                group = layer0
                detail = f"width {width_um:.3f} um, {found[1]}"
            else:
                position0, position1 = stack.index(layer0), stack.index(layer1)
                if position0 > position1:
                    layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
                    position0, position1 = position1, position0
                if position1 - position0 != 2:
                    problems.append(f"{where}: {layer0} and {layer1} are not joined by one cut layer")
                    continue
                cut = stack[position0 + 1]
                if cut not in CUT_LIMITS_105C:
                    problems.append(f"{where}: no limit for {cut}")
                    continue
                bins = via_bins.get(cut, {})
                candidates = []
                for step in range(1, VIA_SEARCH_STEPS + 1):
                    reach0, reach1 = step * radius[layer0], step * radius[layer1]
                    reach = max(reach0, reach1)
                    for bx in range((min(x0, x1) - reach) // BIN, (max(x0, x1) + reach) // BIN + 1):
                        for by in range((min(y0, y1) - reach) // BIN, (max(y0, y1) + reach) // BIN + 1):
                            for via in bins.get((bx, by), ()):
                                if (max(abs(via["x"] - x0), abs(via["y"] - y0)) <= reach0
                                        and max(abs(via["x"] - x1), abs(via["y"] - y1)) <= reach1):
                                    candidates.append(via)
                    if candidates:
                        widened += step > 1
                        break
                if not candidates:
                    problems.append(f"{where}: no drawn {cut} via near ({x0 / dbu:.3f} {y0 / dbu:.3f}) "
                                    f"and ({x1 / dbu:.3f} {y1 / dbu:.3f})")
                    continue
                # Split vias are solved one cut a row, so each row gets the limit of one cut.
                via = min(candidates, key=lambda item: item["cuts"] if item["single"] else 1)
                for item in candidates:
                    item["hit"] += 1
                cuts = via["cuts"] if via["single"] else 1
                limit = CUT_LIMITS_105C[cut] * cuts * DERATING
                group = cut
                detail = f"{cuts} cut{'s' if cuts > 1 else ''}, {via['name']}"
                if layer1 == "TopMetal1":
                    strap_feed[(x1, y1)] += current_ma
            ratio = current_ma / limit
            results.append((ratio, net, group, x0, y0, x1, y1, current_ma, limit, detail))
            worst = groups.get(group)
            if worst is None or ratio > worst[0]:
                groups[group] = (ratio, len(results) - 1, (worst[2] if worst else 0) + 1)
            else:
                groups[group] = (worst[0], worst[1], worst[2] + 1)
        print(f"em: {net}: {widened} via rows matched beyond the node merge radius")
        unused = sum(1 for vias in layout.cuts[net].values() for via in vias if via["hit"] == 0)
        print(f"em: {net}: {unused} drawn vias matched by no row")

        # TopMetal1 is held at the supply in the solver, so its straps show no
        # current. Bound each by all that its top vias carry, as if fed from one end.
        straps = sorted({rect[:4] for rect in layout.rects[net].get("TopMetal1", []) if not rect[4].startswith("enclosure")})
        totals = defaultdict(float)
        for (x, y), current_ma in strap_feed.items():
            for strap in straps:
                if strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3]:
                    totals[strap] += current_ma
                    break
            else:
                problems.append(f"{net}: TopVia1 node ({x / dbu:.3f} {y / dbu:.3f}) is on no TopMetal1 strap")
        for strap, total in totals.items():
            width_um = min(strap[2] - strap[0], strap[3] - strap[1]) / dbu
            limit = wire_limit_ma("TopMetal1", width_um)
            ratio = total / limit
            results.append((ratio, net, "TopMetal1 strap, fed from one end", strap[0], strap[1], strap[2], strap[3],
                            total, limit, f"width {width_um:.3f} um, sum of its TopVia1 currents"))
            group = "TopMetal1 strap, fed from one end"
            worst = groups.get(group)
            if worst is None or ratio > worst[0]:
                groups[group] = (ratio, len(results) - 1, (worst[2] if worst else 0) + 1)
            else:
                groups[group] = (worst[0], worst[1], worst[2] + 1)

    order = [layer for layer in stack] + ["TopMetal1 strap, fed from one end"]
    print()
    print(f"{'Layer':<36}{'Segments':>10}{'Worst mA':>12}{'Limit mA':>12}{'Ratio':>9}")
    for group in order:
        if group not in groups:
            continue
        ratio, at, count = groups[group]
        item = results[at]
        print(f"{group:<36}{count:>10}{item[7]:>12.5f}{item[8]:>12.4f}{ratio:>9.4f}")

    results.sort(key=lambda item: item[0], reverse=True)
    print()
    print(f"Worst {args.worst} segments:")
    for ratio, net, group, x0, y0, x1, y1, current_ma, limit, detail in results[:args.worst]:
        print(f"  {ratio:.4f}  {net} {group} ({x0 / dbu:.3f} {y0 / dbu:.3f}) to ({x1 / dbu:.3f} {y1 / dbu:.3f})"
              f"  {current_ma:.5f} mA of {limit:.4f} mA, {detail}")
    with open(os.path.join(args.out, "em_segments.tsv"), "w") as stream:
        stream.write("ratio\tnet\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tcurrent_ma\tlimit_ma\tdetail\n")
        for ratio, net, group, x0, y0, x1, y1, current_ma, limit, detail in results:
            if ratio >= 0.01:
                stream.write(f"{ratio:.5f}\t{net}\t{group}\t{x0 / dbu:.4f}\t{y0 / dbu:.4f}\t{x1 / dbu:.4f}\t"
                             f"{y1 / dbu:.4f}\t{current_ma:.6f}\t{limit:.5f}\t{detail}\n")

    over = [item for item in results if item[0] > 1.0]
    print()
    for problem in problems[:20]:
        print(f"FAIL  unmatched  {problem}")
    if len(problems) > 20:
        print(f"FAIL  unmatched  and {len(problems) - 20} more")
    for ratio, net, group, x0, y0, x1, y1, current_ma, limit, detail in over[:20]:
        print(f"FAIL  limit  {net} {group} ({x0 / dbu:.3f} {y0 / dbu:.3f}) ratio {ratio:.3f}")
    worst = results[0][0] if results else float("nan")
    if problems or over or not results:
        print(f"EM FAIL: {len(over)} segments over the limit, {len(problems)} segments not matched, worst ratio {worst:.4f}")
        return 1
    print(f"EM PASS: {len(results)} segments and vias within the limits, worst ratio {worst:.4f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"EM FAIL: {error}")
        sys.exit(2)
