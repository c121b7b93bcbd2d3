#!/usr/bin/env python3
# Picture of the spare cells

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import SPARE, Layout, Library, Unreadable

LAYERS = ("outline", "block", "cell", "reach", "spare", "centre")
STYLES = {
    "outline": ("#000000", True),
    "block": ("#b0b0d0", False),
    "cell": ("#c8c8c8", False),
    "reach": ("#e89090", True),
    "spare": ("#d00000", False),
    "centre": ("#000000", False),
}
CIRCLE_POINTS = 96


def fail(message):
    sys.exit(f"spare_picture: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser(description="Draw a level's final layout with its spare cells in red.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1000, help="pixels on the long side")
    arguments = parser.parse_args()

    # read the layout and the reach
    print(f"spare_picture: reading {arguments.layout}", flush=True)
    try:
        library = Library(arguments.lef)
        layout = Layout(arguments.layout, library)
        reach = float(json.loads(Path(arguments.floorplan).read_text())["spare_reach"])
    except (Unreadable, OSError, ValueError, KeyError) as error:
        fail(str(error))
    die = layout.die
    if die is None:
        fail(f"{arguments.layout} has no DIEAREA")

    # Draw each spare grown by a few pixels, since a cell is under a pixel at this scale
    units = layout.units
    scale = max(die[2] - die[0], die[3] - die[1]) / arguments.size
    grow = int(3 * scale)
    drawing = db.Layout()
    drawing.dbu = 1.0 / units
    top = drawing.create_cell("spares")
    layers = {name: drawing.layer(index, 0) for index, name in enumerate(LAYERS, 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # sort the cells into blocks, standard cells and spares
    clusters = {}
    counts = {"block": 0, "cell": 0, "spare": 0}
    for name, cell in layout.cells.items():
        if cell.x is None:
            continue
        width, height = library.sizes[cell.master]
        if cell.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(cell.x, cell.y, cell.x + round(width * units), cell.y + round(height * units))
        match = SPARE.match(name)
        if match:
            top.shapes(layers["spare"]).insert(box.enlarged(grow, grow))
            clusters.setdefault(int(match.group(1)), []).append(box.center())
            counts["spare"] += 1
        elif library.classes[cell.master].startswith("BLOCK"):
            top.shapes(layers["block"]).insert(box)
            counts["block"] += 1
        elif library.is_standard(cell.master):
            top.shapes(layers["cell"]).insert(box)
            counts["cell"] += 1
    print(f"spare_picture: {counts['spare']} spares in {len(clusters)} clusters, {counts['cell']} standard cells, "
          f"{counts['block']} blocks", flush=True)
    if not clusters:
        fail(f"{arguments.layout} has no spare cells")

    # mark each cluster's centre and its reach
    radius = round(reach * units)
    arm = round(4 * scale)
    for points in clusters.values():
        x = round(sum(point.x for point in points) / len(points))
        y = round(sum(point.y for point in points) / len(points))
        circle = [db.Point(x + round(radius * math.cos(2 * math.pi * step / CIRCLE_POINTS)),
                           y + round(radius * math.sin(2 * math.pi * step / CIRCLE_POINTS)))
                  for step in range(CIRCLE_POINTS)]
        top.shapes(layers["reach"]).insert(db.Polygon(circle))
        thickness = max(1, round(0.6 * scale))
        top.shapes(layers["centre"]).insert(db.Box(x - arm, y - thickness, x + arm, y + thickness))
        top.shapes(layers["centre"]).insert(db.Box(x - thickness, y - arm, x + thickness, y + arm))

    # draw them, the spares last and in red
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.cellview(index).cell_name = "spares"
    for name in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{LAYERS.index(name) + 1}/0@1"
        color, frame_only = STYLES[name]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2 * scale / units))

    # keep the long side at the asked size
    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if width_um >= height_um:
        width, height = arguments.size, round(arguments.size * height_um / width_um)
    else:
        width, height = round(arguments.size * width_um / height_um), arguments.size
    view.save_image(arguments.out, width, height)
    print(f"spare_picture: wrote {arguments.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
