import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from check_floorplan import box_of, kit_lefs, read_def, read_lef  # noqa: E402

def_path, png_path = sys.argv[1], sys.argv[2]
macros, sites = read_lef(kit_lefs())
design = read_def(def_path)
dbu = design["dbu"]

# units in colour, other cells grey
units = [
    (0xe41a1c, ("u_capture_cpu", "u_compressor_cpu")),
    (0xff7f00, ("u_capture_dsp", "u_compressor_dsp")),
    (0xd4b000, ("u_capture_mot", "u_compressor_mot")),
    (0x4daf4a, ("u_fifo_",)),
    (0x00a0a8, ("u_prefetch_",)),
    (0x377eb8, ("u_packer", "u_frame_buffer_")),
    (0x984ea3, ("u_frame_out",)),
    (0xf781bf, ("u_regs",)),
    (0xa65628, ("u_config", "u_timestamp")),
]
layout = db.Layout()
layout.dbu = 1 / dbu
canvas = layout.create_cell("btu")
unit_layers = [layout.layer(100 + index, 0) for index in range(len(units))]
other = layout.layer(99, 0)
sram = layout.layer(98, 0)
lines = layout.layer(97, 0)
pins = layout.layer(96, 0)

for name, component in design["components"].items():
    if component["master"] not in macros:
        continue
    box = db.Box(*box_of(component, macros, dbu))
    if macros[component["master"]]["class"] == "BLOCK":
        canvas.shapes(sram).insert(box)
        continue
    target = other
    for (colour, prefixes), layer in zip(units, unit_layers):
        if name.startswith(prefixes):
            target = layer
            break
    canvas.shapes(target).insert(box)
canvas.shapes(lines).insert(db.Box(*design["die"]))
for boxes in design["regions"].values():
    for box in boxes:
        canvas.shapes(lines).insert(db.Box(*box))
for pin in design["pins"].values():
    if pin["x"] is not None and pin["use"] not in ("POWER", "GROUND"):
        canvas.shapes(pins).insert(db.Box(pin["x"] - 2000, pin["y"] - 2000, pin["x"] + 2000, pin["y"] + 2000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(sram, 0x909090, 0)
show(other, 0xbbbbbb, 0)
for (colour, _), layer in zip(units, unit_layers):
    show(layer, colour, 0)
show(lines, 0x000000, 1)
show(pins, 0x000000, 0)

view.max_hier()
view.zoom_box(db.DBox(*(value / dbu for value in design["die"])).enlarged(20, 20))
width = 1600
x0, y0, x1, y1 = design["die"]
view.save_image(png_path, width, round(width * (y1 - y0 + 40 * dbu) / (x1 - x0 + 40 * dbu)))
