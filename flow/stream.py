import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
results = os.environ.get("LAYOUT_BUILD_DIR", "build/lpl")
design = os.environ.get("DESIGN", "lpl")
source = os.environ.get("STREAM_DEF", os.path.join(results, "6_final.def"))
target = os.environ.get("STREAM_GDS", os.path.join(results, "6_final.gds"))

# Macros without a layout of their own stay empty cells, read as black boxes.
macro_gds = os.environ.get("MACRO_GDS", "").split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", r"fakeram.*"))

lef_folder = os.path.join(platform, "lef")
tech_lef = os.path.join(lef_folder, "asap7_tech_1x_201209.lef")
flavors = ["R", "L", "SL"]
cell_lefs = [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]

# the memories that the layout places, each by its own view
with open(source) as handle:
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", handle.read(), re.S | re.M)
if components is None:
    sys.exit(f"stream: {source} has no components")
masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M))
macro_lefs = sorted(os.path.join(lef_folder, name + ".lef") for name in masters if name.startswith("fakeram"))
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

# read the DEF with the platform's layer map
# The technology's LEF paths are relative to where the flow runs, so they are
# given here in full; without them the vias are lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {source} has no cell {design}")

# pin shapes onto drawn metal
# The DEF reader puts the ports' shapes on the pin datatype alone, so each is
# copied to the metal layer with the same number, where the wires that reach
# it are drawn.
pin_datatype = options.lefdef_config.pins_datatype
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if not shape.is_text():
            top.shapes(metal).insert(shape)

# cell layouts in place of the LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds + macro_gds:
    layout.read(path)

# the design's tree alone
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
for cell in final.top_cells():
    if cell.name != design:
        print(f"stream: stray top cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {target} not written")

final.write(target)
print(f"stream: wrote {target}, {final.cells()} cells")
