# Layout stream

import pya

lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
gds_files = [f"{platform}/gds/sg13g2_stdcell.gds"]
for macro in macros.split():
    lef_files.append(f"{sram_dir}/lef/{macro}.lef")
    gds_files.append(f"{sram_dir}/gds/{macro}.gds")

# Read the routed DEF with the cells' own layouts
# Every cell is taken from its GDS and none is drawn from its LEF, so a cell
# without a layout shows up as empty below.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lef_files
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Check that every placed cell has a layout
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    raise SystemExit(f"gds: no layout for {', '.join(empty)}")

# Count the pin shapes by layer
pins = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    if info.datatype == 2 and count:
        pins[f"{info.layer}/{info.datatype}"] = count
print(f"gds: top-level shapes on pin layers {pins}")

layout.write(output)
print(f"gds: wrote {output}")
