# Picture of the finished block from its GDS, metal and macros only, in the kit's colours.
# Usage: klayout -zz -rd gds=6_final.gds -rd lyp=sg13g2.lyp -rd png=final.png -r flow/picture_gds.py
# With -rd box=X0,Y0,X1,Y1 (um) it shows that window, with the cells' diffusion and poly as well.
import pya

try:
    box
except NameError:
    box = ""

shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
if box:
    shown |= {"Activ", "GatPoly"}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier_levels = 2
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Drawing layers of the routing metals only; pins, labels, fill and device layers stay off
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.name or ""
    props.visible = any(name.startswith(metal + ".drawing") or name == metal for metal in shown)
    view.set_layer_properties(layer, props)
    layer.next()

if box:
    x0, y0, x1, y1 = (float(v) for v in box.split(","))
    view.max_hier_levels = 3
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    view.save_image(png, 1600, int(1600 * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    view.save_image(png, 1600, 820)
