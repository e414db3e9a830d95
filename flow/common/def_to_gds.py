# ------------------------------------------------------------------------------
# def_to_gds.py: stream a routed DEF with the kit's cell layouts
# ------------------------------------------------------------------------------
# Run as: klayout -zz -r def_to_gds.py -rd def=D -rd gds=OUT -rd lefs="A B"
#         -rd cells="KIT.gds ..." -rd layer_map=MAP
# The reader takes relative LEF paths from the DEF's folder, so every path is
# given in full.

import sys

import pya

# Inputs
def_path = globals()["def"]
out_path = globals()["gds"]
lef_paths = lefs.split()
cell_paths = cells.split()

# Kit cells
# Each file in a layout of its own, so that equal subcell names in different
# files (the banks' and the lanes') do not merge.
kits = []
for path in cell_paths:
    kit = pya.Layout()
    kit.read(path)
    kits.append(kit)
kit_names = {cell.name for kit in kits for cell in kit.each_cell()}

# Design
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = kits
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Every placed master must come from the given layouts, not from its LEF.
macros = set()
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros and (name not in kit_names or instance.cell.bbox().empty()):
        missing.add(name)
if missing:
    sys.stderr.write("def_to_gds: no layout for " + ", ".join(sorted(missing)[:8]) + "\n")
    sys.exit(1)

# Pins
# The DEF's pins land on the pin datatype (16) alone. A copy on the drawing
# datatype (20) makes them metal, so that the wires of the level above reach them.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

# No time stamps, so that the same DEF always streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_path, save)
print(f"def_to_gds: {top.name} with {sum(1 for _ in top.each_inst())} instances, "
      f"{copied} pin shapes copied to drawing")
