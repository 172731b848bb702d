import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# metal layers of the kit's layer map, lowest first, with the SRAMs' outline
layers = [
    ("Metal2", 10, 0, 0x2060c0),
    ("Metal3", 30, 0, 0x20a040),
    ("Metal4", 50, 0, 0xd09020),
    ("Metal5", 67, 0, 0xc03030),
    ("TopMetal1", 126, 0, 0x808080),
    ("TopMetal2", 134, 0, 0x404040),
]

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_path, 900, 700)
