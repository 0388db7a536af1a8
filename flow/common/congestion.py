# ============================================================================
# congestion.py: guide density picture of a global route
# ============================================================================

# klayout -zz -rd guides=GUIDE -rd die=X0,Y0,X1,Y1 -rd target=PNG -rd width=PIXELS
#   -rd bin=DBU -r congestion.py
#
# The global router's guides are counted per bin and layer, each guide
# covering the bins it overlaps, and the per-bin count over all layers is
# drawn in ten shades from white (none) to dark red (the most).

import pya

bin_size = int(bin)
x0, y0, x1, y1 = (int(value) for value in die.split(","))
columns = (x1 - x0 + bin_size - 1) // bin_size
rows = (y1 - y0 + bin_size - 1) // bin_size
counts = [[0] * columns for _ in range(rows)]

with open(guides) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        gx0, gy0, gx1, gy1 = (int(value) for value in fields[:4])
        for row in range(max(0, (gy0 - y0) // bin_size), min(rows, (gy1 - y0 - 1) // bin_size + 1)):
            for column in range(max(0, (gx0 - x0) // bin_size), min(columns, (gx1 - x0 - 1) // bin_size + 1)):
                counts[row][column] += 1

peak = max(max(row) for row in counts) or 1
shades = [0xffffff, 0xfff5eb, 0xfee6ce, 0xfdd0a2, 0xfdae6b, 0xfd8d3c, 0xf16913, 0xd94801, 0xa63603, 0x7f2704]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(shade + 1, 0) for shade in range(len(shades))]
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.Box(x0, y0, x1, y1))
for row in range(rows):
    for column in range(columns):
        shade = min(len(shades) - 1, counts[row][column] * len(shades) // (peak + 1))
        box = pya.Box(x0 + column * bin_size, y0 + row * bin_size,
                      min(x1, x0 + (column + 1) * bin_size), min(y1, y0 + (row + 1) * bin_size))
        top.shapes(layers[shade]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
view.clear_layers()
for shade, color in enumerate(shades):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{shade + 1}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"100/0@{index + 1}"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, int(width), int(int(width) * (y1 - y0) / (x1 - x0)))
print(f"congestion {target}: peak {peak} guides per bin")
