#!/usr/bin/env python3
"""Draw the top with ECO 1 from its GDS, the added cells marked, and an inset of the spine."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer of the kit's metals, and the colour each is drawn in
METALS = [
    ("M1", 19, 0x404040),
    ("M2", 20, 0x3060c0),
    ("M3", 30, 0x30a060),
    ("M4", 40, 0xc0a030),
    ("M5", 50, 0xc04040),
    ("M6", 60, 0xa050c0),
]
MARK_LAYER = (1000, 0)


def view_of(gds, cells, grow):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for x0, y0, x1, y1 in cells:
        top.shapes(mark).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    for name, number, colour in METALS + [("ECO 1", MARK_LAYER[0], 0xffff00)]:
        node = lay.LayerProperties()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view, top.dbbox()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("cells", help="new_cells.txt of the ECO stage")
    parser.add_argument("image")
    parser.add_argument("inset")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    cells = []
    for line in open(args.cells):
        if line.startswith("#"):
            continue
        cells.append([float(value) for value in line.split()[2:6]])

    # whole block: each cell grown to 1.5 um a side so that it shows
    view, box = view_of(args.gds, cells, 1.5)
    view.zoom_fit()
    view.save_image(args.image, args.width, int(args.width * box.height() / box.width()))

    # inset: the spine around the added cells, drawn as they are
    view, box = view_of(args.gds, cells, 0.0)
    x0 = min(cell[0] for cell in cells) - 5
    y0 = min(cell[1] for cell in cells) - 5
    x1 = max(cell[2] for cell in cells) + 5
    y1 = max(cell[3] for cell in cells) + 5
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.inset, args.width // 2, int(args.width / 2 * (y1 - y0) / (x1 - x0)))


if __name__ == "__main__":
    main()
