#!/usr/bin/env python3
# Mask comparison for metal-only ECOs

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Layers that a metal-only change may cut
CHANGEABLE = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
GDS_HEADER = b"\x00\x06\x00\x02"
BASE, ECO = 0, 1
SIDES = ("base", "ECO")
LISTED_CELLS = 5
PAIRED_CHOICES = 100

# Boxes and paths are compared as polygons and arrays as single instances,
# so a layout that is only written differently shows no difference.
# Instance names are properties and never reach a mask, so they are ignored.
# Verbose is needed for the diff to report each shape and instance, and
# Silent would suppress its reports altogether.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.NoProperties
              | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)

started = time.monotonic()


class CheckError(Exception):
    pass


def progress(message):
    print(f"{time.monotonic() - started:7.1f} s  {message}", flush=True)


class KitLayers:
    def __init__(self, path, held):
        if not os.path.isfile(path):
            raise CheckError(f"no kit layer properties at {path}")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise CheckError(f"cannot read the kit layer properties {path}: {error}")

        # Name every layer and datatype by its layer, so that Metal2.pin
        # and Metal2.text count with Metal2
        self.names = {}
        self.order = []
        for entry in root.iter("properties"):
            name = (entry.findtext("name") or "").strip()
            source = (entry.findtext("source") or "").split("@")[0].strip()
            layer, slash, datatype = source.partition("/")
            if not (name and slash and layer.isdigit() and datatype.isdigit()):
                continue
            layer_name = name.split(".")[0]
            self.names[(int(layer), int(datatype))] = layer_name
            if layer_name not in self.order:
                self.order.append(layer_name)

        # The kit lists the front-end layers first, from Substrate to Cont,
        # so every layer ahead of Metal1 is taken as front-end
        for name in CHANGEABLE + tuple(held):
            if name not in self.order:
                raise CheckError(f"layer {name} is not named in the kit layer properties {path}")
        self.front_end = self.order[:self.order.index("Metal1")]
        self.held = list(held)

    def name(self, key):
        return self.names.get(key)

    def kind(self, name):
        if name is None:
            return "unnamed"
        if name in self.held:
            return "held"
        if name in self.front_end:
            return "front-end"
        if name in CHANGEABLE:
            return "metal"
        return "other"

    def rank(self, name):
        return self.order.index(name) if name in self.order else len(self.order)


def read_gds(path, side):
    label = SIDES[side]
    if not os.path.isfile(path):
        raise CheckError(f"the {label} GDS {path} does not exist")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CheckError(f"the {label} file {path} is not a GDS stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the {label} GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CheckError(f"the {label} GDS has {len(tops)} top cells ({', '.join(tops) or 'none'}), not one")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def um(value, dbu):
    return f"{value * dbu:.2f}"


class Comparison:
    def __init__(self, layouts, kit):
        self.layouts = layouts
        self.kit = kit
        self.tops = [layout.top_cell() for layout in layouts]
        self.indexes = [layer_keys(layout) for layout in layouts]
        self.keys = sorted(set(self.indexes[BASE]) | set(self.indexes[ECO]))
        self.dbu = layouts[BASE].dbu

        self.top_shapes = defaultdict(lambda: (db.Region(), db.Region()))
        self.shape_counts = defaultdict(lambda: [0, 0])
        self.texts = defaultdict(lambda: (Counter(), Counter()))
        self.text_counts = defaultdict(int)
        self.top_instances = ([], [])
        self.changed_cells = defaultdict(set)
        self.cells_only = ([], [])
        self.layers_only = (set(), set())
        self.in_top = False
        self.cell_name = None
        self.layer = None

        self.carried_cache = {}
        self.flat_cache = {}
        self.placement_cache = ({}, {})

    # Differences by cell and layer

    def begin_cell(self, base_cell, eco_cell):
        self.cell_name = base_cell.name
        self.in_top = base_cell.cell_index() == self.tops[BASE].cell_index()

    def begin_layer(self, info, base_index, eco_index):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, shape):
        if not self.in_top:
            self.changed_cells[self.cell_name].add(self.layer)
            return
        self.shape_counts[self.layer][side] += 1
        if isinstance(shape, db.Text):
            self.texts[self.layer][side][(shape.string, shape.x, shape.y)] += 1
        else:
            self.top_shapes[self.layer][side].insert(shape)

    def instance(self, side, array):
        if self.in_top:
            self.top_instances[side].append(array.dup())
        else:
            self.changed_cells[self.cell_name].add("instances")

    def collect(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_polygon_in_a_only = lambda shape, prop_id: self.shape(BASE, shape)
        diff.on_polygon_in_b_only = lambda shape, prop_id: self.shape(ECO, shape)
        diff.on_box_in_a_only = lambda shape, prop_id: self.shape(BASE, shape)
        diff.on_box_in_b_only = lambda shape, prop_id: self.shape(ECO, shape)
        diff.on_path_in_a_only = lambda shape, prop_id: self.shape(BASE, shape)
        diff.on_path_in_b_only = lambda shape, prop_id: self.shape(ECO, shape)
        diff.on_text_in_a_only = lambda shape, prop_id: self.shape(BASE, shape)
        diff.on_text_in_b_only = lambda shape, prop_id: self.shape(ECO, shape)
        diff.on_instance_in_a_only = lambda array, prop_id: self.instance(BASE, array)
        diff.on_instance_in_b_only = lambda array, prop_id: self.instance(ECO, array)
        diff.on_cell_in_a_only = lambda cell: self.cells_only[BASE].append(cell.cell_index())
        diff.on_cell_in_b_only = lambda cell: self.cells_only[ECO].append(cell.cell_index())
        diff.on_layer_in_a_only = lambda info: self.layers_only[BASE].add((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.layers_only[ECO].add((info.layer, info.datatype))
        diff.compare(self.tops[BASE], self.tops[ECO], DIFF_FLAGS)

        # Count layers that only one file has even where no cell under the
        # top cell draws on them
        for key in self.keys:
            for side in (BASE, ECO):
                if key not in self.indexes[1 - side]:
                    self.layers_only[side].add(key)

    # Cell contents

    def carried(self, side, cell_index):
        if (side, cell_index) not in self.carried_cache:
            cell = self.layouts[side].cell(cell_index)
            self.carried_cache[(side, cell_index)] = {key for key, index in self.indexes[side].items()
                                                      if not cell.bbox(index).empty()}
        return self.carried_cache[(side, cell_index)]

    def metal_only(self, side, cell_index):
        return all(self.kit.kind(self.kit.name(key)) == "metal" for key in self.carried(side, cell_index))

    def flat(self, side, cell_index, key):
        if (side, cell_index, key) not in self.flat_cache:
            index = self.indexes[side].get(key)
            region = db.Region()
            if index is not None:
                region.insert(self.layouts[side].cell(cell_index).begin_shapes_rec(index))
            self.flat_cache[(side, cell_index, key)] = region
        return self.flat_cache[(side, cell_index, key)]

    def placements(self, side, cell_index):
        cache = self.placement_cache[side]
        if cell_index not in cache:
            if cell_index == self.tops[side].cell_index():
                cache[cell_index] = 1
            else:
                cell = self.layouts[side].cell(cell_index)
                cache[cell_index] = sum(self.placements(side, parent.parent_cell_index()) * parent.inst().size()
                                        for parent in cell.each_parent_inst())
        return cache[cell_index]

    def instance_label(self, side, array):
        layout = self.layouts[side]
        name = layout.cell(array.cell_index).name
        for placed in self.tops[side].each_overlapping_inst(array.bbox(layout)):
            if placed.cell_index == array.cell_index and placed.cplx_trans == array.cplx_trans:
                if placed.property(1) is not None:
                    name = f"{placed.property(1)} ({name})"
                break
        return name

    # Mask differences

    def window_xor(self, window, key):
        # Take the whole hierarchy of both files inside the window, so that
        # a changed shape that an unchanged cell covers gives no difference
        regions = []
        for side in (BASE, ECO):
            index = self.indexes[side].get(key)
            if index is None:
                regions.append(db.Region())
                continue
            shapes = db.RecursiveShapeIterator(self.layouts[side], self.tops[side], index, window, True)
            regions.append(db.Region(shapes) & window)
        return regions[BASE] ^ regions[ECO]

    def mask_differences(self):
        # Gather the shapes of the top cell and of its added and removed
        # instances
        candidates = defaultdict(lambda: (db.Region(), db.Region()))
        for key, regions in self.top_shapes.items():
            for side in (BASE, ECO):
                candidates[key][side].insert(regions[side])
        for side in (BASE, ECO):
            if not self.top_instances[side]:
                continue

            # Place the instances in a scratch cell to flatten them in one pass
            scratch = self.layouts[side].create_cell(f"masks_{SIDES[side]}_only")
            for array in self.top_instances[side]:
                scratch.insert(array)
            for key, index in self.indexes[side].items():
                # Fill flat containers, because count() on a region that
                # reads a cell directly counts every placement in the layout
                region = db.Region()
                region.insert(scratch.begin_shapes_rec(index))
                texts = db.Texts()
                texts.insert(scratch.begin_shapes_rec(index))
                candidates[key][side].insert(region)
                self.shape_counts[key][side] += region.count() + texts.count()
                for text in texts.each():
                    self.texts[key][side][(text.string, text.x, text.y)] += 1

        # Count the labels that only one side has
        for key, texts in self.texts.items():
            self.text_counts[key] = sum((texts[BASE] - texts[ECO]).values()) + sum((texts[ECO] - texts[BASE]).values())

        # Exclusive-or each layer inside the area where the candidates differ
        self.xor = {}
        for key, regions in candidates.items():
            window = regions[BASE] ^ regions[ECO]
            if not window.is_empty():
                self.xor[key] = self.window_xor(window, key)

        # Add changed library cells once for each placement
        self.library_area = defaultdict(float)
        self.library_polygons = defaultdict(int)
        for name in self.changed_cells:
            indexes = [self.layouts[side].cell(name).cell_index() for side in (BASE, ECO)]
            placed = self.placements(BASE, indexes[BASE])
            for key in self.carried(BASE, indexes[BASE]) | self.carried(ECO, indexes[ECO]):
                local = self.flat(BASE, indexes[BASE], key) ^ self.flat(ECO, indexes[ECO], key)
                if not local.is_empty():
                    self.library_area[key] += local.area() * self.dbu * self.dbu * placed
                    self.library_polygons[key] += local.count() * placed

    # Results by kit layer

    def rows(self):
        groups = defaultdict(list)
        for key in self.keys:
            name = self.kit.name(key)
            groups[name if name else f"{key[0]}/{key[1]}"].append(key)

        rows = []
        for label, keys in groups.items():
            name = self.kit.name(keys[0])
            union = db.Region()
            for key in keys:
                union.insert(self.xor.get(key, db.Region()))
            union.merge()
            only = [(key, side) for key in keys for side in (BASE, ECO) if key in self.layers_only[side]]
            if only and len(only) == len(keys) and len({side for key, side in only}) == 1:
                only_notes = [f"only in {SIDES[only[0][1]]}"]
            else:
                only_notes = [f"{key[0]}/{key[1]} only in {SIDES[side]}" for key, side in only]
            library = any(key in self.library_area for key in keys)
            row = {
                "label": label,
                "kind": self.kit.kind(name),
                "rank": self.kit.rank(name),
                "keys": " ".join(f"{key[0]}/{key[1]}" for key in keys),
                "area": union.area() * self.dbu * self.dbu + sum(self.library_area[key] for key in keys),
                "polygons": union.count() + sum(self.library_polygons[key] for key in keys),
                "removed": sum(self.shape_counts[key][BASE] for key in keys if key in self.shape_counts),
                "added": sum(self.shape_counts[key][ECO] for key in keys if key in self.shape_counts),
                "texts": sum(self.text_counts[key] for key in keys if key in self.text_counts),
                "note": only_notes + (["library cells"] if library else []),
            }
            if row["texts"]:
                row["note"].append(f"{row['texts']} labels")
            row["note"] = ", ".join(row["note"])
            row["differs"] = bool(row["area"] > 0 or row["polygons"] or row["texts"] or only or library)
            row["keys_list"] = keys
            rows.append(row)
        rows.sort(key=lambda row: (row["rank"], row["label"]))
        return rows


def print_table(rows):
    header = ("Layer", "Class", "GDS", "XOR um2", "Polygons", "Shapes -/+", "Note")
    lines = [(row["label"], row["kind"], row["keys"], f"{row['area']:.4f}", str(row["polygons"]),
              f"{row['removed']}/{row['added']}", row["note"]) for row in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        cells = [line[column].rjust(widths[column]) if column in (3, 4, 5) else line[column].ljust(widths[column])
                 for column in range(len(header))]
        print("  " + "  ".join(cells).rstrip())


def placed_cell_faults(comparison):
    faults = ([], [])
    for side in (BASE, ECO):
        for array in comparison.top_instances[side]:
            if not comparison.metal_only(side, array.cell_index):
                faults[side].append(array)
    if not faults[BASE] and not faults[ECO]:
        return None

    # Pair a removed and an added instance of one cell as a move, the
    # nearest one while there are few to choose from
    added = defaultdict(list)
    for array in faults[ECO]:
        added[comparison.layouts[ECO].cell(array.cell_index).name].append(array)
    events = []
    for array in faults[BASE]:
        choices = added[comparison.layouts[BASE].cell(array.cell_index).name]
        match = None
        if choices:
            origin = array.cplx_trans.disp
            position = (min(range(len(choices)), key=lambda index: (choices[index].cplx_trans.disp - origin).length())
                        if len(choices) <= PAIRED_CHOICES else len(choices) - 1)
            match = choices.pop(position)
        events.append((BASE, array, match))
    events += [(ECO, array, None) for choices in added.values() for array in choices]

    dbu = comparison.dbu
    described = []
    for side, array, match in events[:LISTED_CELLS]:
        origin = array.cplx_trans.disp
        place = f"({um(origin.x, dbu)}, {um(origin.y, dbu)}) um"
        label = comparison.instance_label(side, array)
        if match is not None:
            shift = match.cplx_trans.disp - origin
            described.append(f"{label} at {place} moved by ({um(shift.x, dbu)}, {um(shift.y, dbu)}) um")
        else:
            described.append(f"{label} {'removed' if side == BASE else 'added'} at {place}")
    count = len(events)
    listed = ", ".join(described) + (f" and {count - LISTED_CELLS} more" if count > LISTED_CELLS else "")
    return f"placed cells differ ({count}: {listed})"


def library_faults(comparison):
    described = []
    for name in sorted(comparison.changed_cells):
        indexes = [comparison.layouts[side].cell(name).cell_index() for side in (BASE, ECO)]
        if not all(comparison.metal_only(side, indexes[side]) for side in (BASE, ECO)):
            described.append(f"{name} changed")
    for side in (BASE, ECO):
        for cell_index in comparison.cells_only[side]:
            if not comparison.metal_only(side, cell_index):
                described.append(f"{comparison.layouts[side].cell(cell_index).name} only in {SIDES[side]}")
    if not described:
        return None
    count = len(described)
    listed = ", ".join(described[:LISTED_CELLS]) + (f" and {count - LISTED_CELLS} more" if count > LISTED_CELLS else "")
    return f"cell library differs ({count}: {listed})"


def unnamed_layer_faults(comparison, rows):
    # An unnamed layer passes only inside library cells that both files
    # share unchanged, as the SRAM layouts carry one (235/4)
    changed_cells = [(side, comparison.layouts[side].cell(name).cell_index())
                     for name in comparison.changed_cells for side in (BASE, ECO)]
    changed_cells += [(side, cell_index) for side in (BASE, ECO) for cell_index in comparison.cells_only[side]]
    faults = []
    kept = []
    for row in rows:
        if row["kind"] != "unnamed":
            continue
        key = row["keys_list"][0]
        in_top = any(key in comparison.indexes[side]
                     and not comparison.tops[side].shapes(comparison.indexes[side][key]).is_empty()
                     for side in (BASE, ECO))
        in_changed = any(key in comparison.carried(side, cell_index) for side, cell_index in changed_cells)
        if row["differs"] or in_top or in_changed:
            faults.append(row["label"])
        else:
            kept.append(row["label"])
    return faults, kept


def compare(arguments):
    kit = KitLayers(arguments.layers, arguments.held)
    progress(f"kit layers from {arguments.layers}: front-end {' '.join(kit.front_end)}")
    progress(f"changeable {' '.join(name for name in CHANGEABLE if name not in kit.held)}, held {' '.join(kit.held)}")

    paths = (arguments.base, arguments.eco)
    for side in (BASE, ECO):
        if not os.path.isfile(paths[side]):
            raise CheckError(f"the {SIDES[side]} GDS {paths[side]} does not exist")
    layouts = []
    for side in (BASE, ECO):
        layout = read_gds(paths[side], side)
        layouts.append(layout)
        progress(f"read {SIDES[side]} {paths[side]}: top cell {layout.top_cell().name}, {layout.cells()} cells, "
                 f"{len(layer_keys(layout))} layers")

    reasons = []
    if layouts[BASE].dbu != layouts[ECO].dbu:
        raise CheckError(f"database units differ ({layouts[BASE].dbu} and {layouts[ECO].dbu} um)")

    # Give the ECO's top cell the base name in memory, so that the two
    # hierarchies are still compared cell by cell below a renamed top
    names = [layout.top_cell().name for layout in layouts]
    if names[BASE] != names[ECO]:
        reasons.append(f"top cells differ ({names[BASE]} and {names[ECO]})")
        if layouts[ECO].cell(names[BASE]) is None:
            layouts[ECO].top_cell().name = names[BASE]

    comparison = Comparison(layouts, kit)
    comparison.collect()
    top_shapes = sum(sum(counts) for counts in comparison.shape_counts.values())
    progress(f"compared cell by cell: {top_shapes} top-cell shapes and "
             f"{len(comparison.top_instances[BASE])}/{len(comparison.top_instances[ECO])} top-cell instances "
             f"removed/added, {len(comparison.changed_cells)} library cells changed, "
             f"{len(comparison.cells_only[BASE])} only in base, {len(comparison.cells_only[ECO])} only in the ECO")

    comparison.mask_differences()
    progress(f"exclusive-or done on {len(comparison.xor)} layers")

    rows = comparison.rows()
    changed = [row for row in rows if row["differs"]]
    rearranged = [row["label"] for row in rows if not row["differs"] and (row["removed"] or row["added"])]
    if changed:
        print(f"Layers that differ ({len(changed)}):")
        print_table(changed)
    else:
        print("No layer differs.")
    if rearranged:
        print(f"Shapes rewritten without a mask change on {', '.join(rearranged)}.")

    # Verdict
    for kind in ("front-end", "held", "other"):
        layers = [row["label"] for row in changed if row["kind"] == kind]
        if layers:
            reasons.append(f"{kind} layers changed: {', '.join(layers)}")
    unnamed, kept = unnamed_layer_faults(comparison, rows)
    if unnamed:
        reasons.append(f"layers not named by the kit: {', '.join(unnamed)}")
    if kept:
        print(f"Layers not named by the kit, unchanged in shared library cells: {', '.join(kept)}.")
    for fault in (placed_cell_faults(comparison), library_faults(comparison)):
        if fault:
            reasons.append(fault)

    elapsed = time.monotonic() - started
    if reasons:
        print(f"check-masks: FAIL, {'; '.join(reasons)} ({elapsed:.1f} s)")
        return 1
    if changed:
        listed = ", ".join(f"{row['label']} {row['area']:.4f} um2" + (f" and {row['texts']} labels" if row["texts"] else "")
                           for row in changed)
        print(f"check-masks: PASS, metal changes only ({listed}), no front-end or held layer changed ({elapsed:.1f} s)")
    else:
        print(f"check-masks: PASS, the masks are the same ({elapsed:.1f} s)")
    return 0


def move_cell(arguments):
    kit = KitLayers(arguments.layers, [])
    layout = read_gds(arguments.base, BASE)
    top = layout.top_cell()
    gate_keys = [key for key, name in kit.names.items() if name == "GatPoly"]
    gate_indexes = [index for key, index in layer_keys(layout).items() if key in gate_keys]

    # Pick the standard cell with transistors nearest the die centre
    centre = top.bbox().center()
    reach = int(round(50.0 / layout.dbu))
    search = db.Box(centre, centre).enlarged(reach, reach)
    chosen = None
    for placed in top.each_overlapping_inst(search):
        cell = placed.cell
        if not cell.name.startswith(arguments.cell_prefix):
            continue
        if not any(not cell.bbox(index).empty() for index in gate_indexes):
            continue
        distance = placed.bbox().center().distance(centre)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, placed)
    if chosen is None:
        raise CheckError(f"no {arguments.cell_prefix} cell with GatPoly within 50 um of the die centre")

    placed = chosen[1]
    origin = placed.trans.disp
    label = placed.cell.name if placed.property(1) is None else f"{placed.property(1)} ({placed.cell.name})"
    top.transform(placed, db.Trans(db.Vector(int(round(arguments.distance / layout.dbu)), 0)))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    progress(f"moved {label} at ({um(origin.x, layout.dbu)}, {um(origin.y, layout.dbu)}) um "
             f"{arguments.distance} um east, wrote {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of a metal-only ECO with its base layout.")
    parser.add_argument("--layers", default=KIT_LAYERS, help="kit layer properties (.lyp)")
    commands = parser.add_subparsers(dest="command", required=True)
    comparing = commands.add_parser("compare", help="compare two GDS files layer by layer")
    comparing.add_argument("base", help="GDS of the released layout")
    comparing.add_argument("eco", help="GDS of the ECO")
    comparing.add_argument("--held", nargs="+", default=["TopMetal1", "TopVia1"], help="kit layers that must not change")
    moving = commands.add_parser("move", help="write a copy with one placed standard cell moved east")
    moving.add_argument("base", help="GDS to copy")
    moving.add_argument("output", help="GDS to write")
    moving.add_argument("--distance", type=float, default=2.88, help="shift in um")
    moving.add_argument("--cell-prefix", default="sg13g2_", help="name prefix of the standard cells")
    arguments = parser.parse_args()

    try:
        if arguments.command == "move":
            return move_cell(arguments)
        return compare(arguments)
    except CheckError as error:
        prefix = "check-masks: FAIL," if arguments.command == "compare" else "masks move: error,"
        print(f"{prefix} {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
