# ============================================================================
# picture.py: placement picture drawn by KLayout from a list of boxes
# ============================================================================

# klayout -zz -rd source=BOXES -rd target=PNG -rd width=PIXELS -r picture.py

import pya

styles = {
    "die": (0x000000, 0xffffff, 1),
    "keepout": (0xe69138, 0xfce5cd, 0),
    "logic": (0x9fc5e8, 0x9fc5e8, 0),
    "flop": (0x1c4587, 0x1c4587, 0),
    "tap": (0xb7b7b7, 0xb7b7b7, 0),
    "macro": (0x990000, 0xe06666, 0),
    "pin": (0x000000, 0x000000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
with open(source) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.clear_layers()
for number, (kind, (frame, fill, hollow)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = top.bbox()
view.save_image(target, int(width), int(int(width) * die.height() / die.width()))
