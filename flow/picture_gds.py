# Picture of the finished block from its GDS, metal and macros only, in the kit's colours.
# Usage: klayout -zz -rd gds=6_final.gds -rd lyp=sg13g2.lyp -rd png=final.png -r flow/picture_gds.py
import pya

shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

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

view.zoom_fit()
view.save_image(png, 1600, 820)
