# klayout -zz -r scripts/layout_image.py -rd gds=GDS -rd layers=LYP -rd image=PNG [-rd width=900]
import pya

width = int(globals().get("width", "900"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# the die is twice as wide as tall
box = view.box()
height = int(width * box.height() / box.width()) + 1
view.save_image(image, width, height)
