#!/usr/bin/env python3
# Picture of the clock gates

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import Layout, Library, Unreadable

LAYERS = ("outline", "block", "memory", "cell", "gate")
STYLES = {
    "outline": "#000000",
    "block": "#b0b0d0",
    "memory": "#f0b060",
    "cell": "#c8c8c8",
    "gate": "#d00000",
}
CLOCK_GATE = re.compile(r"^ICGx")
MEMORY = re.compile(r"^fake")


def fail(message):
    sys.exit(f"gate_picture: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser(description="Draw a level's final layout with its clock gates in red.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1000, help="pixels on the long side")
    arguments = parser.parse_args()

    # read the layout
    print(f"gate_picture: reading {arguments.layout}", flush=True)
    try:
        library = Library(arguments.lef)
        layout = Layout(arguments.layout, library)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        fail(str(error))
    die = layout.die
    if die is None:
        fail(f"{arguments.layout} has no DIEAREA")

    # Draw each gate grown by a few pixels, since a cell is under a pixel at this scale
    units = layout.units
    scale = max(die[2] - die[0], die[3] - die[1]) / arguments.size
    grow = int(4 * scale)
    drawing = db.Layout()
    drawing.dbu = 1.0 / units
    top = drawing.create_cell("gates")
    layers = {name: drawing.layer(index, 0) for index, name in enumerate(LAYERS, 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # sort the cells into memories, other blocks, standard cells and clock gates
    counts = dict.fromkeys(LAYERS[1:], 0)
    for name, cell in layout.cells.items():
        if cell.x is None:
            continue
        width, height = library.sizes[cell.master]
        if cell.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(cell.x, cell.y, cell.x + round(width * units), cell.y + round(height * units))
        if CLOCK_GATE.match(cell.master):
            kind = "gate"
            box = box.enlarged(grow, grow)
        elif library.classes[cell.master].startswith("BLOCK"):
            kind = "memory" if MEMORY.match(cell.master) else "block"
        elif library.is_standard(cell.master):
            kind = "cell"
        else:
            continue
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    print(f"gate_picture: {counts['gate']} clock gates, {counts['memory']} memories, {counts['block']} other blocks, "
          f"{counts['cell']} standard cells", flush=True)
    if not counts["gate"]:
        fail(f"{arguments.layout} has no clock gate")

    # draw them, the gates last
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.cellview(index).cell_name = "gates"
    for name in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{LAYERS.index(name) + 1}/0@1"
        color = int(STYLES[name][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if name == "outline" else 0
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
    print(f"gate_picture: wrote {arguments.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
