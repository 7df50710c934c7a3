import os

import pya

# KLayout defines def_file, gds_file and top from its -rd options
if not all(name in globals() for name in ("def_file", "gds_file", "top")):
    raise RuntimeError("usage: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd top=NAME -r flow/gds.py")

# the platform's LEF/DEF reading, with the kit's views named in full, since the
# technology's own LEF paths count from the folder of the DEF
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
config.read_lef_with_def = False

# drawn cells from their GDS, and nothing from the DEF that is not drawn
config.macro_resolution_mode = 2
libraries = []
drawn = set()
for path in os.environ["GDS_FILES"].split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    drawn.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)

top_cell = layout.top_cell()
if top_cell is None or top_cell.name != top:
    raise RuntimeError(f"the layout has no single top cell {top}")

# every placed cell comes from a GDS library, not from its LEF view
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and cell.name not in drawn:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"{len(missing)} cells have no GDS drawing: {' '.join(sorted(missing)[:10])}")

# each via has its cuts, which the reader leaves out when it misses a LEF
cut_layers = [layout.find_layer(number, 0) for number in (19, 29, 49, 66, 125, 133)]
cut_layers = [index for index in cut_layers if index is not None]
vias = 0
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        continue
    if not any(not cell.shapes(layer).is_empty() for layer in cut_layers):
        raise RuntimeError(f"via {cell.name} has no cut")
    vias += 1
if vias == 0:
    raise RuntimeError("the layout has no vias")

layout.write(gds_file)
print(f"{gds_file}: top cell {top}, {len(list(top_cell.each_child_cell()))} cells of which {vias} vias")
