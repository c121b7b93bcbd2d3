#!/usr/bin/env python3
# Picture of an ECO's cells

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"eco_picture: FAIL, {message}")


def read_def(path):
    """Die box, units and placed components of a DEF."""
    units = None
    die = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    components[name] = (master, int(x), int(y))
    if units is None or die is None or not components:
        fail(f"{path} has no units, die area or placed components")
    return units, die, components


def read_sizes(lefs):
    """Cell and macro sizes in microns, from LEF MACRO ... SIZE lines."""
    sizes = {}
    for path in lefs:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added over the layout it edited.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # read both layouts and tell the added cells from the kept ones
    print(f"eco_picture: reading {arguments.start} and {arguments.layout}", flush=True)
    _, _, start = read_def(arguments.start)
    units, die, final = read_def(arguments.layout)
    sizes = read_sizes(arguments.lef)
    added = [name for name in final if name not in start and not PHYSICAL.match(final[name][0])]
    removed = [name for name in start if name not in final and not PHYSICAL.match(start[name][0])]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, fill and taps left out")

    # one layer each for the outline, the blocks, the kept cells and the added cells
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(("outline", "block", "kept", "added"), 1)}
    top.shapes(layers["outline"]).insert(die)
    for name, (master, x, y) in final.items():
        if PHYSICAL.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if width == 0.0:
            fail(f"no LEF size for {master}")
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if master.startswith(("ipe_slice", "fakeregfile")):
            top.shapes(layers["block"]).insert(box)
        elif name in added:
            # draw the added cells larger, so that each shows at the picture's scale
            top.shapes(layers["added"]).insert(box.enlarged(int(1.2 * units)))
        else:
            top.shapes(layers["kept"]).insert(box)

    # draw them, the added cells last and in red
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    styles = {"outline": ("#000000", 1), "block": ("#b0b0d0", 0), "kept": ("#c8c8c8", 0), "added": ("#d00000", 0)}
    for name in ("outline", "block", "kept", "added"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        color, frame_only = styles[name]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * die.height() / die.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco_picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
