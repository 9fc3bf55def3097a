# $PYTHON_EXE flow/heatmap_image.py MAP.csv IMAGE.png: a heatmap dumped by OpenROAD, drawn in ten bands of 10%
import csv
import sys

import klayout.db as db
import klayout.lay as lay

heatmap, image = sys.argv[1], sys.argv[2]

tiles = []
with open(heatmap) as source:
    for row in csv.reader(source):
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
        except ValueError:
            continue
        tiles.append((x0, y0, x1, y1, value))
if not tiles:
    sys.exit(f"{heatmap}: no tiles read")

# blue below half use, through yellow, to red at and above full use
colors = [0xe8f0ff, 0xc8dcff, 0xa0c4ff, 0x78aaf0, 0x60c0a0, 0xa0d060, 0xf0e040, 0xf0b030, 0xf07020, 0xd02020]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(colors))]
for x0, y0, x1, y1, value in tiles:
    band = min(len(colors) - 1, max(0, int(value // 10)))
    top.shapes(layers[band]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, color in enumerate(colors):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1300, 1000)
peak = max(value for *_, value in tiles)
print(f"{len(tiles)} tiles, peak {peak:.1f}%, {sum(value > 100 for *_, value in tiles)} above 100%")
