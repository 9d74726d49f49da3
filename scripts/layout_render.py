# Routed layout picture for the README
# Usage: klayout -zz -rd gds=GDS -rd png=PNG [-rd width=900] -r scripts/layout_render.py
# Draws the GDS with KLayout's default layer colours, metals 1 to 5 and the macros' outlines, at a small size.
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "900"))
if not gds or not png:
    raise SystemExit("layout_render: give -rd gds=GDS -rd png=PNG")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
# sky130 drawing layers: met1 68/20, met2 69/20, met3 70/20, met4 71/20, met5 72/20
shown = {(68, 20): "#3050ff", (69, 20): "#e03030", (70, 20): "#30a030", (71, 20): "#c08020", (72, 20): "#a030c0"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (layout.get_info(node.layer_index()).layer, layout.get_info(node.layer_index()).datatype) \
        if node.layer_index() >= 0 else None
    if key in shown:
        node.visible = True
        node.fill_color = int(shown[key][1:], 16)
        node.frame_color = int(shown[key][1:], 16)
        node.dither_pattern = 0
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_render: {gds} to {png}, {width} x {height}")
