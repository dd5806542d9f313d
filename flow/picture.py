# Picture of the placed block from its DEF and the kit's LEFs, without the supply grid.
# Usage: klayout -zz -rd layout=placed.def -rd lefs=a.lef,b.lef -rd png=placed.png -r flow/picture.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#30507a")
view.set_config("draw-cell-box-text", "false")
view.zoom_fit()
view.save_image(png, 1800, 920)
