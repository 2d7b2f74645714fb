# usage: klayout -b -r image.py -rd placed=placed.def -rd lefs="a.lef b.lef" -rd png=out.png
#        [-rd congestion=congestion.rpt]
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK (2/0)"
source = pya.Layout()
source.read(placed, options)
top = source.top_cell()

# one box per instance, macros apart from standard cells
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0, name) for number, name in
          ((1, "die"), (2, "cells"), (3, "macros"), (4, "keepout"), (5, "overflow"))}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    if any(word in instance.cell.name for word in ("tapvpwrvgnd", "fill", "decap")):
        continue
    box = instance.bbox()
    area = box.width() * box.height() * source.dbu ** 2
    canvas.shapes(layers["macros" if area > 10000 else "cells"]).insert(box)
canvas.shapes(layers["keepout"]).insert(
    pya.Region(top.begin_shapes_rec(source.layer(2, 0))).merged())

# global routing cells that overflowed, from the router's congestion report
report = globals().get("congestion", "")
if report:
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as lines:
        for line in lines:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (round(float(value) / source.dbu) for value in found.groups())
                canvas.shapes(layers["overflow"]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("placement"), index)
for name, color, pattern in (("die", 0x000000, 1), ("cells", 0x3060c0, 0),
                             ("macros", 0xb04020, 1), ("keepout", 0x20a020, 2),
                             ("overflow", 0xe01010, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1060)
