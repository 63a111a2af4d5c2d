# klayout -zz -r scripts/layout_image.py -rd cells=CELLS -rd image=PNG [-rd width=1200]
import re

import pya

units = [
    ("ingress", "#00a0ff", ["u_ingress", "u_line_tag"]),
    ("line buffers", "#f28e2b", ["u_line_ref", "u_line"]),
    ("windows", "#e15759", ["u_window_ref", "u_window", "u_window_tag"]),
    ("local means", "#76b7b2", ["u_mean_ref", "u_mean", "u_mean_tag"]),
    ("noise model", "#59a14f", ["u_noise_model"]),
    ("distance", "#edc948", ["u_distance", "u_distance_tag"]),
    ("distance buffer", "#b07aa1", ["u_distance_buffer", "u_score_tag"]),
    ("weight", "#ff9da7", ["u_weight", "u_weight_flags"]),
    ("accumulate", "#9c755f", ["u_accumulate"]),
    ("reciprocal", "#17becf", ["u_reciprocal"]),
    ("normalize", "#bcbd22", ["u_normalize", "u_numerator_delay"]),
    ("quad and residual delay", "#1f3f8f", ["u_quad_delay", "u_residual_delay"]),
    ("registers and shadow", "#6b2e8f", ["u_registers", "u_config_shadow"]),
]
classes = units + [
    ("top level", "#d9cfb8", []),
    ("buffers", "#a8a8a8", []),
    ("clock tree", "#404040", []),
]
top_level = len(units)
buffers = top_level + 1
clock_tree = top_level + 2

unit_of = {}
for index, (label, colour, instances) in enumerate(units):
    for instance in instances:
        unit_of[instance] = index

width = int(globals().get("width", "1200"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sucrose_mfnr")
class_layers = [layout.layer(index + 1, 0) for index in range(len(classes))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

# cells file
die = None
macros = []
boxes = [[] for entry in classes]
with open(cells) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["die"] and len(fields) == 5:
            die = pya.DBox(*map(float, fields[1:]))
        elif fields[:1] == ["macro"] and len(fields) == 6:
            macros.append((fields[1], pya.DBox(*map(float, fields[2:]))))
        elif fields[:1] == ["cell"] and len(fields) == 7:
            unit = re.sub(r"^(g_\w+\[\d+\]\.)*", "", fields[1])
            if fields[2] == "clock":
                index = clock_tree
            elif fields[2] == "buffer":
                index = buffers
            elif fields[2] != "logic":
                raise RuntimeError(f"{cells}:{number}: unknown cell kind {fields[2]}")
            elif unit == "-":
                index = top_level
            elif unit in unit_of:
                index = unit_of[unit]
            else:
                raise RuntimeError(f"{cells}:{number}: unit {fields[1]} has no colour")
            boxes[index].append(pya.DBox(*map(float, fields[3:])))
        else:
            raise RuntimeError(f"{cells}:{number}: cannot parse {line.strip()}")
if die is None or len(macros) == 0:
    raise RuntimeError(f"{cells}: no die area or no macros")

# picture scale
scale = 0.75 * width / die.width()
pixel = 1.0 / scale
font = pya.TextGenerator.default_generator()


def write(text, x, y, height, centre=False):
    region = font.text(text, layout.dbu, height / font.dheight())
    box = region.bbox()
    dx = int(x / layout.dbu) - (box.center().x if centre else box.left)
    dy = int(y / layout.dbu) - (box.center().y if centre else box.bottom)
    top.shapes(text_layer).insert(region.moved(dx, dy))


top.shapes(die_layer).insert(die)

# Cells are narrower than a pixel, so each is widened by half a pixel to draw units as areas instead of noise.
for layer, members in zip(class_layers, boxes):
    for box in members:
        top.shapes(layer).insert(box.enlarged(0.5 * pixel, 0))


# macros with short labels (ref even, alt2 odd, dist even)
def macro_label(name):
    parts = re.split(r"[./]", re.sub(r"/u_macro$", "", name))
    bank = parts[-1].replace("u_", "")
    frame = re.match(r"g_alt\[(\d+)\]", name)
    if frame:
        return f"alt{int(frame.group(1)) + 1} {bank}"
    if parts[0] == "u_line_ref":
        return f"ref {bank}"
    if parts[0] == "u_distance_buffer":
        return f"dist {bank}"
    return name


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    label = macro_label(name).split(" ")
    height = 13 * pixel
    for line, text in enumerate(label):
        write(text, box.center().x, box.center().y + (0.5 - line) * 1.5 * height, height, centre=True)

# legend
left = die.right + 20 * pixel
row = 24 * pixel
swatch = 14 * pixel
entries = classes + [("SRAM macro", None, [])]
first = die.center().y + 0.5 * (len(entries) - 1) * row
for index, (label, colour, instances) in enumerate(entries):
    y = first - index * row
    box = pya.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2)
    top.shapes(macro_layer if colour is None else class_layers[index]).insert(box)
    write(label, left + swatch + 8 * pixel, y - 6.5 * pixel, 13 * pixel)

# view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern, line_width=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Larger classes are drawn first so that small units such as the ingress stay visible. Dither pattern 0 is
# solid and 1 is hollow.
for index in sorted(range(len(classes)), key=lambda index: -len(boxes[index])):
    show(class_layers[index], classes[index][1], classes[index][1], 0)
show(macro_layer, "#f4f4f4", "#000000", 0, 2)
show(die_layer, "#ffffff", "#000000", 1, 2)
show(text_layer, "#000000", "#000000", 0)

margin = 10 * pixel
frame = pya.DBox(die.left - margin, die.bottom - margin, die.left - margin + width * pixel, die.top + margin)
frame += pya.DBox(die.left, first + row, die.right, first - len(entries) * row)
height = int(frame.height() * scale + 0.5)
view.save_image_with_options(image, int(frame.width() * scale + 0.5), height, 0, 2, 0, frame, False)
