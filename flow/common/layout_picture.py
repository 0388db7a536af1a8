# ============================================================================
# layout_picture.py: picture of a routed level's GDS
# ============================================================================

# klayout -zz -rd gds=GDS -rd target=PNG -rd width=PIXELS -r layout_picture.py
#
# Metal and via layers in KLayout's default colours, cells' inner layers
# hidden, so that the wiring of each layer shows.

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
view.clear_layers()
# ASAP7 GDS numbers: M1 to M9 and V1 to V8 (kit layer map)
metals = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
colors = {19: 0x0000ff, 20: 0xff0000, 30: 0x00a000, 40: 0xa000a0, 50: 0xd0a000,
          60: 0x00a0a0, 70: 0x606060, 80: 0x9fc5e8, 90: 0xe06666}
for info in layout.layer_infos():
    if info.layer not in metals or info.datatype != 0:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colors[info.layer]
    properties.fill_color = colors[info.layer]
    properties.dither_pattern = 1
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.dbbox()
view.save_image(target, int(width), int(int(width) * box.height() / box.width()))
print(f"picture {target}")
