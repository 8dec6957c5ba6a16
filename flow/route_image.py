# Layout picture of the routed DEF: signal routing on M2 to M7 and the
# macro outlines, with cell layouts left out. Run by $PYTHON_EXE with the
# klayout module, with the LEFs as for stream.py:
# route_image.py DEF PNG --top NAME --tech LYT --lef LEF...
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("def_file")
parser.add_argument("png_file")
arguments = parser.parse_args()
png_file = arguments.png_file

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# signal wires by layer, and the macro outlines
colours = {20: 0x3060ff, 30: 0x20a040, 40: 0xd02020, 50: 0xc08000, 60: 0x8040c0, 70: 0x00a0a0}
picture = db.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
for number in colours:
    source = layout.find_layer(number, 0)
    if source is None:
        continue
    target = picture.layer(number, 0)
    for shape in top.shapes(source).each():
        if shape.property(1) not in ("VDD", "VSS"):
            picture_top.shapes(target).insert(shape)
# The macros have no layout, so their outlines come from the LEF sizes
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro and macro.startswith("fake"):
            sizes[macro] = (float(words[1]), float(words[3]))
outline = picture.layer(100, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        width, height = sizes[name]
        box = db.Box(0, 0, int(width / layout.dbu), int(height / layout.dbu))
        picture_top.shapes(outline).insert(box.transformed(instance.trans))
die = picture.layer(235, 0)
picture_top.shapes(die).insert(top.bbox())

scratch = png_file + ".oas"
picture.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    number = properties.source_layer
    colour = colours.get(number, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    if number == 100:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    if number == 235:
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
print(f"wrote {png_file}")
