import sys

import klayout.db as db
import klayout.lay as lay

definition, image, cells = sys.argv[1], sys.argv[2], sys.argv[3]
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# each ECO cell as a 3 um magenta square, so that it shows at the scale of the die
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(db.LayerInfo(1000, 0, "ECO"))
units = layout.dbu
count = 0
with open(cells) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) < 4:
            continue
        x, y = float(fields[-2]) / 1000.0, float(fields[-1]) / 1000.0
        top.shapes(marks).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        count += 1
view.add_missing_layers()

shown = {"OUTLINE": 0x404040, "M4.PIN": 0xd00000, "M5.PIN": 0xd00000, "M6.PIN": 0xd00000, "M7.PIN": 0xd00000,
         "M8": 0xa0c0ff, "M9": 0xa0e0a0, "M2": 0xc0c0c0, "M3": 0xb0b0e0, "M4": 0xe0b0b0, "M5": 0xb0d0b0,
         "M6": 0xe0d0a0, "M7": 0xd0a0d0, "ECO": 0xff00ff}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 0 if name == "ECO" else (1 if name in ("OUTLINE", "M8", "M9") else 0)
        properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 1240)
print(f"{count} ECO cells marked")
