# usage: klayout -zz -r layout_image.py -rd gds=X.gds -rd lyp=LAYERS.lyp -rd png=out.png [-rd size=1400]
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
# routing metals only, so that the floorplan and the wiring stay readable
shown = ("met2.drawing", "met3.drawing", "met4.drawing", "met5.drawing", "prboundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(word in properties.name.lower() for word in shown) and "text" not in properties.name.lower() \
        and "label" not in properties.name.lower() and "pin" not in properties.name.lower()
    layer.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(globals().get("size", "1400"))
box = view.active_cellview().cell.dbbox()
view.save_image(png, width, int(width * box.height() / box.width()))
