"""ECO layout picture

Draws the final DEF of an ECO as boxes: SRAMs in blue, standard cells in
grey, and the cells that are not in the start DEF in red, drawn 4 um larger
so that they show at the scale of the die. For a metal-only ECO, the spares
that it connects are drawn in red and the wires of its changed nets in
orange, both widened so that they show.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="ECO layout picture")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-def", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--changes", help="the Tcl change list of a metal-only ECO")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start = set(re.findall(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)", open(arguments.start_def).read(), re.M))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "added", "wire"], 1)}
    used = set()
    changed = set()
    if arguments.changes:
        changes = open(arguments.changes).read()
        connections = changes.split("set eco_connections {")[1].split("\n}")[0]
        used = {match.group(1) for match in re.finditer(r"^\s*\{\{([^{}]+)\}", connections, re.M)}
        nets = changes.split("set eco_changed_nets {")[1].split("\n}")[0]
        changed = {name.replace("[", "\\[").replace("]", "\\]") for name in re.findall(r"\{([^{}]+)\}", nets)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    added = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_"):
            top.shapes(layers["macro"]).insert(box)
        elif match.group(1) not in start or match.group(1) in used:
            top.shapes(layers["added"]).insert(box.enlarged(4, 4))
            added += 1
        else:
            top.shapes(layers["cell"]).insert(box)
    print(f"eco_picture: {added} added or connected cells drawn")

    # Draw the wiring of the changed nets
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    segments = 0
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        if entry.group(1) not in changed:
            continue
        for route in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            points = []
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                x = points[-1][0] if point.group(1) == "*" else int(point.group(1)) / units
                y = points[-1][1] if point.group(2) == "*" else int(point.group(2)) / units
                points.append((x, y))
            if len(points) > 1:
                top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x, y) for x, y in points], 3.0))
                segments += 1
    print(f"eco_picture: {segments} wire paths of {len(changed)} changed nets drawn")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colors = {"die": (0xffffff, 0x000000), "macro": (0x4a7fb0, 0x4a7fb0), "cell": (0xc8c8c8, 0xc8c8c8),
              "added": (0xe00000, 0xe00000), "wire": (0xff8c00, 0xff8c00)}
    for name, (color, frame) in colors.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"eco_picture: wrote {arguments.output}")


if __name__ == "__main__":
    main()
