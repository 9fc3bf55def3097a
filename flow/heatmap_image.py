# $PYTHON_EXE flow/heatmap_image.py MAP.csv IMAGE.png: a heatmap dumped by OpenROAD, drawn in ten bands of 10%
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# blue below half use, through yellow, to red at and above full use
COLORS = [0xe8f0ff, 0xc8dcff, 0xa0c4ff, 0x78aaf0, 0x60c0a0, 0xa0d060, 0xf0e040, 0xf0b030, 0xf07020, 0xd02020]
OUTLINE_LAYER = 100


def draw(tiles, image, outlines=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    bands = [layout.layer(index + 1, 0) for index in range(len(COLORS))]
    for x0, y0, x1, y1, value in tiles:
        band = min(len(COLORS) - 1, max(0, int(value // 10)))
        top.shapes(bands[band]).insert(db.DBox(x0, y0, x1, y1))
    frame = layout.layer(OUTLINE_LAYER, 0)
    for x0, y0, x1, y1 in outlines:
        top.shapes(frame).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, color in enumerate(COLORS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # outlines hollow (dither pattern 1), over the tiles
    properties = lay.LayerPropertiesNode()
    properties.source = f"{OUTLINE_LAYER}/0"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1300, 1000)


def main(heatmap, image):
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
    draw(tiles, image)
    peak = max(value for *_, value in tiles)
    print(f"{len(tiles)} tiles, peak {peak:.1f}%, {sum(value > 100 for *_, value in tiles)} above 100%")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
