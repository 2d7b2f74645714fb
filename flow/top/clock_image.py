# usage: klayout -b -r clock_image.py -rd dump=clock.txt -rd png=out.png
# draws the die, the macros and every clock net as straight segments from
# its driver to each load: the trunk thick, the tree thin, register loads
# left out
import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clocks")
layers = {name: picture.layer(number, 0, name) for number, name in
          ((1, "die"), (2, "macros"), (3, "tree"), (4, "trunk"))}
with open(dump) as lines:
    for line in lines:
        words = line.split()
        if words[0] in ("die", "macro"):
            x0, y0, x1, y1 = (int(word) for word in words[1:5])
            canvas.shapes(layers["die" if words[0] == "die" else "macros"]).insert(pya.Box(x0, y0, x1, y1))
            continue
        kind, sink = words[0], words[1] == "1"
        if sink:
            continue
        x0, y0, x1, y1 = (int(word) for word in words[2:6])
        width = 8000 if kind == "trunk" else 1500
        path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], width)
        canvas.shapes(layers[kind]).insert(path)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("clocks"), index)
for name, color, pattern in (("die", 0x000000, 1), ("macros", 0xb0b0b0, 0),
                             ("tree", 0x3060c0, 0), ("trunk", 0xd02020, 0)):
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
