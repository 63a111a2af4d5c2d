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

# the picture has the die's own proportions
die = view.cellview(0).cell.dbbox()
height = int(width * die.height() / die.width()) + 1
view.resize(width, height)
view.zoom_box(die)
view.save_image(image, width, height)
