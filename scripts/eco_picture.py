#!/usr/bin/env python3
# Picture of a metal-only change

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"eco_picture: FAIL, {message}")


def read_def(path, wanted_nets):
    """Units, die box, placed components and the wire segments of the wanted nets."""
    units = None
    die = None
    components = {}
    segments = {}
    text = Path(path).read_text()
    for line in text.splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in body.splitlines():
        match = COMPONENT.match(line)
        if match:
            name, master, x, y, _ = match.groups()
            components[name] = (master, int(x), int(y))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in wanted_nets:
            continue
        lines = []
        for route in re.split(r"\bNEW\b|\+\s*ROUTED\b", statement)[1:]:
            points = []
            for x, y in POINT.findall(route):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            lines.extend(zip(points, points[1:]))
        segments[head.group(1).replace("\\", "")] = lines
    if units is None or die is None or not components:
        fail(f"{path} has no units, die area or placed components")
    return units, die, components, segments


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


def read_edits(path):
    """Instances and nets that an edit file names."""
    instances, nets = set(), set()
    for line in Path(path).read_text().splitlines():
        words = re.sub(r"#.*", "", line).split()
        if not words:
            continue
        if words[0] == "net":
            nets.add(words[1])
        elif words[0] == "connect":
            instances.add(words[1])
            nets.add(words[3])
        elif words[0] == "disconnect":
            instances.add(words[1])
    return instances, nets


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and wires of a metal-only change over its layout.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the change")
    parser.add_argument("--edits", required=True, help="edit file of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # read the change and the layout
    instances, nets = read_edits(arguments.edits)
    print(f"eco_picture: {len(instances)} cells and {len(nets)} nets in {arguments.edits}", flush=True)
    units, die, components, segments = read_def(arguments.layout, nets)
    missing = sorted(name for name in instances if name not in components)
    if missing:
        fail(f"{len(missing)} edited cells are not in {arguments.layout}: {' '.join(missing[:5])}")
    sizes = read_sizes(arguments.lef)
    wires = sum(len(lines) for lines in segments.values())
    print(f"eco_picture: {len(segments)} of the nets routed in {wires} segments")

    # one layer each for the outline, the blocks, the edited cells and the wires
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    names = ("outline", "block", "wire", "cell")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}
    top.shapes(layers["outline"]).insert(die)
    for name, (master, x, y) in components.items():
        if not master.startswith(("ipe_slice", "fakeregfile")) and name not in instances:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if width == 0.0:
            fail(f"no LEF size for {master}")
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if name in instances:
            # draw the edited cells larger, so that each shows at the picture's scale
            top.shapes(layers["cell"]).insert(box.enlarged(int(1.5 * units)))
        else:
            top.shapes(layers["block"]).insert(box)
    for lines in segments.values():
        for (x1, y1), (x2, y2) in lines:
            top.shapes(layers["wire"]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], int(1.0 * units)))

    # draw them, the cells last and in red
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    styles = {"outline": ("#000000", 1), "block": ("#c8c8d8", 0), "wire": ("#2060d0", 0), "cell": ("#d00000", 0)}
    for name in names:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@1"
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
