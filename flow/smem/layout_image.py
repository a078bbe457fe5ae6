# Layout picture of a top-level DEF, drawn by klayout from the LEF views
# klayout -zz -r layout_image.py -rd design=X.def -rd lefs="A.lef B.lef" -rd lyp=X.lyp -rd out=X.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.load_layer_props(lyp)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
size = [int(value) for value in globals().get("pixels", "1000 1600").split()]
view.save_image(out, *size)
print("wrote", out)
