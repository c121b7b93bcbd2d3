#!/usr/bin/env python3
# Floorplan outlines

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

SITE_W = 0.054
ROW_H = 0.27
ROB_STEP_GRID = 0.432
ROB_TRACK_OFFSET = 0.012
ROB_Y_GRID = 2.16

# macro columns of the slice
BLOOM_MACRO = "fakeram_256x64"
FENCE_MACRO = "fakeram_256x128"
ROB_MACRO = "fakeregfile_128x64"
MACRO_W = 16.72
BLOOM_H = 42.0
FENCE_H = 84.0
# Stacked macros stand apart so that the router reaches the M4 pins at their
# bottom edges; the gaps keep those pins on the M4 track grid (0.048 um)
COLUMN_H = 169.44
BLOOM_GAP = (COLUMN_H - 4 * BLOOM_H) / 3
FENCE_GAP = COLUMN_H - 2 * FENCE_H
BLOOM_CHANNEL = 18.0
SLICE_MARGIN_X = 0.54
SLICE_MARGIN_Y = 0.864
STRIP_MIN = 20.0

# top bands and channels
SLICE_CHANNEL = 12.0
COLUMN_GRID = 0.432
NORTH_BAND = 70.0
SOUTH_BAND_MIN = 16.0
SOUTH_DENSITY = 0.40
# Every signal of both south slices runs east along the south band at its west end.
# M2, M4 and M6 give about 38 horizontal tracks per um at the trial route's 25% adjustment.
# The band's own cells, with the hold buffers that repair adds at its stages, leave about
# 65% of them to these nets; at 75% and 70% the global route overflowed by a track where
# the nets turn from the west band into the south band.
SOUTH_TRACKS_PER_UM = 38.0
SOUTH_ROUTE_SHARE = 0.65
WEST_BAND_MIN = 40.0
KEEPOUT = 70.0
TOP_ASPECT = 1.3

# Registers of the south band by instance name: the AXI4-Lite slave, the run bounds,
# the fill port, and the stages at the pins of the south slices
SOUTH_UNITS = re.compile(r"^(u_axi_slave|u_run_bounds|u_fill_router\.u_port_stage|u_fill_router\.g_pair\[1\]"
                         r"|g_spine\[[23]\]\.u_(request_second|response_first)|g_slice_reset\[[23]\]"
                         r"|u_south_reset|u_axi_reset_sync)\.")

# engine cells reach the engine channel through these module names
ENGINE_PATTERN = re.compile(r"(^|[./])(u_engine|g_engine|u_xbar|u_fence_xbar)")
ENGINE_SHARE = 0.75
ENGINE_DENSITY = 0.58
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare cells stand in clusters on a grid over each level's logic, so that every
# standard cell has a cluster centre within the reach. The grid is planned for a
# share of the reach, which leaves the rest to the spread of a cluster's own cells
# and to their legalization.
SPARE_REACH = {"ipe_slice": 20.0, "ipe_top": 30.0}
SPARE_PLAN_SHARE = 0.8
SPARE_MOVED_SHARE = 0.9
SPARE_MACRO_CLEARANCE = 2.0
SPARE_TRUNK_CLEARANCE = 5.0
ENGINE_BAND_SHARE = 0.2
SCAN_CHAIN_LENGTH = 1000
MACRO_HALO = 1.08
# the top's clock trunk runs along the middle of the south band and this far
# above the north band's foot
TRUNK_NORTH_OFFSET = 15.0
ROOT = Path(__file__).resolve().parent.parent


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_span(paths, macro):
    """West and east ends of a macro's signal pins, in its own frame, and their count."""
    xs = []
    count = 0
    for path in paths:
        inside = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    count += pin not in ("VDD", "VSS")
                elif inside and pin not in (None, "VDD", "VSS") and len(words) >= 5 and words[0] == "RECT":
                    xs += [float(words[1]), float(words[3])]
    return (min(xs), max(xs), count) if xs else None


def read_instances(path, sizes):
    """Yield (master, instance) for every cell of a flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                yield match.group(1), match.group(2).lstrip("\\")


def cell_summary(netlist, sizes):
    summary = {"cells": 0, "cell_area": 0.0, "scan_extra": 0.0, "engine_area": 0.0,
               "named": 0, "named_engine": 0, "named_area": 0.0,
               "macros": {}, "macro_area": 0.0, "flops": 0, "scan_flops": 0,
               "register_area": 0.0, "south_register_area": 0.0}
    for master, name in read_instances(netlist, sizes):
        width, height = sizes[master]
        area = width * height
        if height > ROW_H + 1e-6:
            summary["macros"].setdefault(master, []).append(name)
            summary["macro_area"] += area
            continue
        if PHYSICAL.match(master):
            continue
        base = master.split("_ASAP7")[0]
        extra = 0.0
        if base in SCAN_TWIN:
            twin = master.replace(base, SCAN_TWIN[base])
            extra = sizes[twin][0] * sizes[twin][1] - area
            summary["flops"] += 1
        elif base.startswith("SDFH"):
            summary["scan_flops"] += 1
        summary["cells"] += 1
        summary["cell_area"] += area
        summary["scan_extra"] += extra
        if base in SCAN_TWIN or base.startswith("SDFH"):
            summary["register_area"] += area + extra
            if SOUTH_UNITS.match(name):
                summary["south_register_area"] += area + extra
        if "." in name:
            summary["named"] += 1
            summary["named_area"] += area + extra
            if ENGINE_PATTERN.search(name):
                summary["named_engine"] += 1
                summary["engine_area"] += area + extra
    return summary


def slice_plan(summary, utilization):
    cells = summary["cell_area"] + summary["scan_extra"]
    core_area = (cells + summary["macro_area"]) / utilization
    notes = []

    # Synthesis names registers by hierarchy but few gates, so the engines' share of the named
    # cells stands for their share of the area once much of the area is anonymous
    engine = summary["engine_area"]
    if summary["named"] == 0:
        engine = ENGINE_SHARE * cells
        notes.append("no hierarchical names in the netlist; engine area taken as "
                     f"{ENGINE_SHARE:.0%} of the cells")
    elif summary["named_area"] < 0.8 * cells:
        share = summary["named_engine"] / summary["named"]
        engine = share * cells
        notes.append(f"engine area taken as {share:.0%} of the cells, the engines' share of named cells")

    # Size the engine channel for its own density, then let the north strip take the rest
    fixed_w = 4 * MACRO_W + 2 * BLOOM_CHANNEL
    channel = snap_up(engine / (ENGINE_DENSITY * COLUMN_H), SITE_W)
    core_w = snap_up(fixed_w + channel, SITE_W)
    core_h = snap(core_area / core_w, ROW_H)
    if core_h < COLUMN_H + STRIP_MIN:
        core_h = snap_up(COLUMN_H + STRIP_MIN, ROW_H)
        core_w = snap(core_area / core_h, SITE_W)
        channel = core_w - fixed_w
        notes.append(f"engine channel set to {channel:.1f} um so that the north strip keeps "
                     f"{STRIP_MIN} um")
    engine_density = engine / (channel * COLUMN_H)
    if engine_density > ENGINE_DENSITY + 0.02:
        notes.append(f"engine channel density {engine_density:.1%} is over {ENGINE_DENSITY:.0%}")

    # keep the macros' M4 pins on the track grid (0.048 um) by a bottom margin of 18 tracks
    core = [SLICE_MARGIN_X, SLICE_MARGIN_Y, SLICE_MARGIN_X + core_w, SLICE_MARGIN_Y + core_h]
    die = [0.0, 0.0, core[2] + SLICE_MARGIN_X, core[3] + SLICE_MARGIN_Y]

    # column origins, west to east
    west_bloom = core[0]
    west_fence = west_bloom + MACRO_W + BLOOM_CHANNEL
    east_fence = west_fence + MACRO_W + channel
    east_bloom = core[2] - MACRO_W
    columns = {
        "bloom_west": [west_bloom, "MY"],
        "fence_west": [west_fence, "MY"],
        "fence_east": [east_fence, "R0"],
        "bloom_east": [east_bloom, "R0"],
    }
    macros = []
    bloom = sorted(summary["macros"].get(BLOOM_MACRO, []), key=index_of)
    fence = sorted(summary["macros"].get(FENCE_MACRO, []), key=index_of)
    for position, name in enumerate(bloom):
        column = "bloom_west" if position < 4 else "bloom_east"
        row = position % 4
        x, orient = columns[column]
        y = core[1] + COLUMN_H - (row + 1) * BLOOM_H - row * BLOOM_GAP
        macros.append({"name": name, "master": BLOOM_MACRO, "x": round(x, 3), "y": round(y, 3), "orient": orient})
    for position, name in enumerate(fence):
        column = "fence_west" if position < 2 else "fence_east"
        row = position % 2
        x, orient = columns[column]
        y = core[1] + COLUMN_H - (row + 1) * FENCE_H - row * FENCE_GAP
        macros.append({"name": name, "master": FENCE_MACRO, "x": round(x, 3), "y": round(y, 3), "orient": orient})

    utilization_at_floorplan = (cells + summary["macro_area"]) / (core_w * core_h)
    engine_region = [west_fence + MACRO_W, core[1], east_fence, core[1] + COLUMN_H]
    return {
        "level": "ipe_slice",
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "macros": macros,
        "engine_region": [round(v, 3) for v in engine_region],
        "pin_region": [1.0, 99.0],
        "cell_area": round(cells, 1),
        "macro_area": round(summary["macro_area"], 1),
        "engine_area": round(engine, 1),
        "engine_channel": round(channel, 3),
        "engine_density": round(engine_density, 3),
        "utilization": round(utilization_at_floorplan, 4),
        "cells": summary["cells"],
        "flops_to_swap": summary["flops"],
        "scan_flops": summary["scan_flops"],
        "notes": notes,
    }


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return (int(numbers[0]) if numbers else 0, name)


def block_chains(path, master):
    """(scan input, flops, scan output) of every chain of a hardened block's final netlist."""
    try:
        module = netlist.read(Path(path)).get(master)
    except (netlist.NetlistError, OSError) as error:
        sys.exit(f"floorplan: cannot read the chains of {master} from {path}: {error}")
    if module is None:
        sys.exit(f"floorplan: {path} has no module {master}")
    chains, _ = scan_chains.trace_design(module, {}, "scan_in", "scan_out")
    broken = [f"scan_in[{chain.input_bit}] {chain.error}" for chain in chains if chain.error]
    if not chains or broken:
        sys.exit(f"floorplan: the chains of {master} in {path} cannot be read: {'; '.join(broken) or 'none found'}")
    return [(chain.input_bit, chain.flops, chain.output_bit) for chain in chains]


def top_plan(summary, slice_size, pin_span):
    slice_w, slice_h = slice_size
    cells = summary["cell_area"] + summary["scan_extra"]

    # Only registers keep their names, so the south band's logic is taken in the ratio
    # of all cells to registers. The band is as tall as its cells or the signals of both
    # south slices along it need, whichever is more.
    south_cells = summary["south_register_area"] * cells / max(summary["register_area"], 1.0)
    south_routes = snap_up(2 * pin_span[2] / (SOUTH_TRACKS_PER_UM * SOUTH_ROUTE_SHARE), ROW_H)
    south = max(SOUTH_BAND_MIN, south_routes)
    west = WEST_BAND_MIN

    # The east column stands a whole number of sites and M5 pitches from the west one,
    # so that both columns' slice pins lie on one set of top M5 tracks
    column_step = math.floor((slice_w + SLICE_CHANNEL) / COLUMN_GRID) * COLUMN_GRID
    channel = column_step - slice_w
    for _ in range(4):
        die_h = snap_up(south + 2 * slice_h + SLICE_CHANNEL + NORTH_BAND, ROW_H)
        west = snap_up(max(WEST_BAND_MIN, die_h / TOP_ASPECT - 2 * slice_w - channel), SITE_W)
        die_w = snap_up(west + 2 * slice_w + channel, SITE_W)
        south = max(SOUTH_BAND_MIN, south_routes, snap_up(south_cells / (SOUTH_DENSITY * die_w), ROW_H))

    # The height is fixed by the two slice rows and the bands; a west band takes up
    # the width that the aspect target leaves beside the slices
    die_h = snap_up(south + 2 * slice_h + SLICE_CHANNEL + NORTH_BAND, ROW_H)
    south_row = south
    north_row = south + slice_h + SLICE_CHANNEL
    west_col = west
    east_col = west + column_step
    north_band_y = north_row + slice_h

    # The north slices face their pins up to the north band, the south slices are
    # mirrored to face theirs down to the south band, so no net to a slice crosses one
    places = {0: (west_col, north_row, "R0"), 1: (east_col, north_row, "R0"),
              2: (west_col, south_row, "MX"), 3: (east_col, south_row, "MX")}
    macros = []
    pins = []
    slices = sorted(summary["macros"].get("ipe_slice", []), key=index_of)
    for position, name in enumerate(slices):
        x, y, orient = places[position]
        macros.append({"name": name, "master": "ipe_slice", "x": round(x, 3), "y": round(y, 3), "orient": orient})
        edge_y = y + slice_h if orient == "R0" else y
        pins.append([name, round(x + pin_span[0], 3), round(x + pin_span[1], 3), round(edge_y, 3)])

    # Reorder banks stand in the north band over the north-west slice's pins, above the
    # middle of the band, so that the wires passing under them to the north-east slice
    # keep two thirds of the free height. The top's M5 tracks run through the slices' pins,
    # whose centres lie 12 nm past a whole number of M5 pitches from the slice edge. Each
    # bank's west edge, where its M4 pins end, is put on such a track, since a via farther
    # in breaks spacing to the bank's own metal. Their south edges stand on a whole number
    # of rows and M4 pitches, so that the M4 pins lie on tracks too.
    rob = sorted(summary["macros"].get(ROB_MACRO, []), key=index_of)
    for position, name in enumerate(rob):
        x = west + ROB_TRACK_OFFSET + snap(60.0 + position * 14.0, ROB_STEP_GRID)
        y = snap(north_band_y + (die_h - north_band_y - 33.6) * 2 / 3, ROB_Y_GRID)
        macros.append({"name": name, "master": ROB_MACRO, "x": round(x, 3), "y": round(y, 3), "orient": "R0"})

    channels = [
        [west + slice_w, south_row, east_col, north_band_y],
        [west, south_row + slice_h, die_w, north_row],
    ]
    keepout = [die_w - KEEPOUT, die_h - KEEPOUT, die_w, die_h]
    area = die_w * die_h

    # The clock enters the west edge halfway between the north and south slices' pin
    # edges, so that its trunk runs equally far up and down the west band to the two
    # bands and the four slice clock pins
    clock_y = snap((north_band_y + south) / 2, ROW_H)
    return {
        "level": "ipe_top",
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "macros": macros,
        "slice_pins": pins,
        "channels": [[round(v, 3) for v in box] for box in channels],
        "keepout": [round(v, 3) for v in keepout],
        "north_band": [0.0, round(north_band_y, 3), round(die_w, 3), round(die_h, 3)],
        "south_band": [0.0, 0.0, round(die_w, 3), round(south, 3)],
        "west_band": [0.0, 0.0, round(west, 3), round(die_h, 3)],
        "west_pins": [round(north_band_y, 3), round(die_h, 3)],
        "clock_entry": [0.0, round(clock_y, 3)],
        "aspect": round(die_h / die_w, 3),
        "cell_area": round(cells, 1),
        "south_cell_area": round(south_cells, 1),
        "south_signals": 2 * pin_span[2],
        "macro_area": round(summary["macro_area"], 1),
        "utilization": round((cells + summary["macro_area"]) / area, 4),
        "cells": summary["cells"],
        "flops_to_swap": summary["flops"],
        "scan_flops": summary["scan_flops"],
        "notes": [],
    }


def cluster_grid(box, reach, even_rows=False):
    """Fewest clusters in rows and columns over a box that bring every point within reach."""
    width, height = box[2] - box[0], box[3] - box[1]
    best = None
    for columns in range(1, int(width / reach) + 3):
        half_x = width / (2 * columns)
        if half_x >= reach:
            continue
        rows = max(1, math.ceil(height / (2 * math.sqrt(reach * reach - half_x * half_x))))
        rows += rows % 2 if even_rows else 0
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    return [[box[0] + (i + 0.5) * width / columns, box[1] + (j + 0.5) * height / rows]
            for j in range(rows) for i in range(columns)]


def macro_boxes(plan, sizes):
    """Each macro's box grown by its halo and a clearance, with its pin edge."""
    boxes = []
    for macro in plan["macros"]:
        width, height = sizes[macro["master"]]
        grow = MACRO_HALO + SPARE_MACRO_CLEARANCE
        # the kit's memories have their pins on the west edge, mirrored to the east by MY
        pin_edge = "east" if macro["orient"] == "MY" else "west"
        boxes.append(([macro["x"] - grow, macro["y"] - grow, macro["x"] + width + grow, macro["y"] + height + grow],
                      pin_edge))
    return boxes


def clear_of_macros(centre, boxes):
    """Move a centre off any macro to the nearest side away from the macro's pins."""
    x, y = centre
    for box, pin_edge in boxes:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            sides = {"west": (box[0], y), "east": (box[2], y), "south": (x, box[1]), "north": (x, box[3])}
            sides.pop(pin_edge)
            x, y = min(sides.values(), key=lambda point: math.hypot(point[0] - x, point[1] - y))
    return [x, y]


def worst_reach(region, centres, boxes, step=1.0):
    """Largest distance from a point of a region, off the macros, to its nearest centre."""
    worst = 0.0
    y = region[1] + step / 2
    while y < region[3]:
        x = region[0] + step / 2
        while x < region[2]:
            if not any(box[0] < x < box[2] and box[1] < y < box[3] for box, _ in boxes):
                worst = max(worst, min(math.hypot(x - cx, y - cy) for cx, cy in centres))
            x += step
        y += step
    return worst


def spare_settings(mix_path):
    """Flops of each cluster mix, from the insertion script, and the top's chain count."""
    mix = Path(mix_path).read_text()
    flops = {name: int(count) for name, count in re.findall(r"set ::ipe_spare_flops\((\w+)\) (\d+)", mix)}
    package = (ROOT / "rtl" / "ipe_pkg.sv").read_text()
    chains = re.search(r"localparam int TOP_CHAINS = (\d+);", package)
    if not flops or not chains:
        sys.exit("floorplan: no spare flop counts in spare_cells.tcl or no TOP_CHAINS in ipe_pkg.sv")
    return flops, int(chains.group(1))


def spare_plan(plan, sizes, mix_path):
    """Regions of a level's logic and the spare clusters' centres and mixes over them."""
    reach = SPARE_REACH[plan["level"]]
    trunk_lines = []
    if plan["level"] == "ipe_slice":
        core = plan["core"]
        top_of_columns = core[1] + COLUMN_H
        engine = plan["engine_region"]
        west_fence = min(m["x"] for m in plan["macros"] if m["orient"] == "MY" and m["x"] > core[0] + 1)
        regions = {
            "west_bloom_channel": [core[0] + MACRO_W, core[1], west_fence, top_of_columns],
            "engine_channel": engine,
            "east_bloom_channel": [engine[2] + MACRO_W, core[1], core[2] - MACRO_W, top_of_columns],
            "north_strip": [core[0], top_of_columns, core[2], core[3]],
        }

        # The 20 engines' control registers stand at the north end of the engine channel
        # and under the strip above it, where a fix in the engine must be made 20 times
        engine_band = [engine[0], core[1] + (1 - ENGINE_BAND_SHARE) * COLUMN_H, engine[2], core[3]]

        def mix_of(region, x, y):
            if engine_band[0] <= x <= engine_band[2] and engine_band[1] <= y <= engine_band[3]:
                return "engine"
            return "light" if "bloom" in region else "full"
    else:
        west = plan["west_band"][2]
        north_y = plan["north_band"][1]
        regions = {
            "west_band": plan["west_band"],
            "south_band": [west, 0.0, plan["die"][2], plan["south_band"][3]],
            "north_band": [west, north_y, plan["keepout"][0], plan["die"][3]],
        }
        trunk_lines = [plan["south_band"][3] / 2, north_y + TRUNK_NORTH_OFFSET]

        def mix_of(region, x, y):
            return "light"

    # The slice's channels route most densely at mid-height, beside the gap between
    # the stacked fence banks, so their grids take an even number of rows to keep
    # every cluster off that level
    boxes = macro_boxes(plan, sizes)
    clusters = []
    worst = {}
    for name, box in regions.items():
        centres = cluster_grid(box, SPARE_PLAN_SHARE * reach, name.endswith("channel"))

        # Keep the rows off the clock trunk's lines, then off the macros and their pins
        for line in trunk_lines:
            for centre in centres:
                if abs(centre[1] - line) < SPARE_TRUNK_CLEARANCE:
                    below, above = line - SPARE_TRUNK_CLEARANCE, line + SPARE_TRUNK_CLEARANCE
                    centre[1] = below if below - box[1] > box[3] - above else above
        centres = [clear_of_macros(centre, boxes) for centre in centres]
        worst[name] = worst_reach(box, centres, boxes)
        if worst[name] > SPARE_MOVED_SHARE * reach:
            sys.exit(f"floorplan: the spare clusters of {name} leave a point {worst[name]:.1f} um "
                     f"from a centre, over {SPARE_MOVED_SHARE:.0%} of the {reach} um reach")
        clusters += [[name, round(x, 3), round(y, 3), mix_of(name, x, y)] for x, y in centres]

    plan["spare_reach"] = reach
    plan["spare_regions"] = {name: [round(v, 3) for v in box] for name, box in regions.items()}
    plan["spare_worst_reach"] = {name: round(value, 2) for name, value in worst.items()}
    plan["spare_clusters"] = clusters

    # Count the spare flops against the room in the top's chains
    flops, top_chains = spare_settings(mix_path)
    spare_flops = sum(flops[mix] for *_, mix in clusters)
    plan["spare_flops"] = spare_flops
    if plan["level"] == "ipe_top":
        slices = sum(1 for macro in plan["macros"] if macro["master"] == "ipe_slice")
        ports = top_chains + slices * len(plan["slice_chains"])
        slice_flops = slices * sum(flops for _, flops, _ in plan["slice_chains"])
        room = ports * SCAN_CHAIN_LENGTH - plan["scan_flops"] - plan["flops_to_swap"] - slice_flops
        plan["spare_flop_room"] = room
        if spare_flops > room:
            sys.exit(f"floorplan: {spare_flops} spare flops, but the {ports} chains at the ports have room for {room}")


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write(f"set fp_level {plan['level']}\n")
        for key in ("die", "core", "engine_region", "pin_region", "keepout", "north_band",
                    "south_band", "west_band", "west_pins", "clock_entry"):
            if key in plan:
                out.write(f"set fp_{key} {{{' '.join(str(v) for v in plan[key])}}}\n")
        if "slice_pins" in plan:
            spans = " ".join("{" + " ".join(str(v) for v in span) + "}" for span in plan["slice_pins"])
            out.write(f"set fp_slice_pins {{{spans}}}\n")
        if "channels" in plan:
            boxes = " ".join("{" + " ".join(str(v) for v in box) + "}" for box in plan["channels"])
            out.write(f"set fp_channels {{{boxes}}}\n")
        if "slice_chains" in plan:
            chains = " ".join(f"{index} {flops}" for index, flops, _ in plan["slice_chains"])
            out.write(f"set fp_block_chains {{ipe_slice {{{chains}}}}}\n")
        clusters = " ".join(f"{{{name} {x} {y} {mix}}}" for name, x, y, mix in plan["spare_clusters"])
        out.write(f"set fp_spare_clusters {{{clusters}}}\n")
        out.write("set fp_macros {\n")
        for macro in plan["macros"]:
            out.write(f"  {{{{{macro['name']}}} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        out.write("}\n")


def write_make(plan, path):
    with open(path, "w") as out:
        out.write(f"DIE_AREA = {' '.join(str(v) for v in plan['die'])}\n")
        out.write(f"CORE_AREA = {' '.join(str(v) for v in plan['core'])}\n")


def main():
    parser = argparse.ArgumentParser(description="Derive a level's outline and macro places.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--out", required=True, help="stem of the .json, .tcl and .mk outputs")
    parser.add_argument("--slice-netlist", help="the slice's final netlist, whose chains the top's chains lead into")
    parser.add_argument("--spare-mix", default=str(ROOT / "flow" / "scripts" / "spare_cells.tcl"),
                        help="script that gives the flops of each spare cluster mix")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    print(f"floorplan: {len(sizes)} masters from {len(args.lef)} LEF files")
    summary = cell_summary(args.netlist, sizes)
    print(f"floorplan: {summary['cells']} cells, {summary['cell_area']:.0f} um2, "
          f"scan swap adds {summary['scan_extra']:.0f} um2, macros {summary['macro_area']:.0f} um2")

    if args.level == "slice":
        plan = slice_plan(summary, args.utilization)
        if len(plan["macros"]) != 12:
            sys.exit(f"floorplan: expected 12 slice macros, found {len(plan['macros'])}")
    else:
        if "ipe_slice" not in sizes:
            sys.exit("floorplan: the top needs the slice's abstract among the LEF files")
        pin_span = read_pin_span(args.lef, "ipe_slice")
        if pin_span is None:
            sys.exit("floorplan: the slice's abstract has no signal pins")
        plan = top_plan(summary, sizes["ipe_slice"], pin_span)
        if abs(plan["aspect"] - TOP_ASPECT) > 0.05 * TOP_ASPECT:
            plan["notes"].append(f"height to width {plan['aspect']:.2f}, against about {TOP_ASPECT}")
        if len(plan["macros"]) != 6:
            sys.exit(f"floorplan: expected 4 slices and 2 reorder banks, found {len(plan['macros'])} macros")
        if not args.slice_netlist:
            sys.exit("floorplan: the top needs the slice's final netlist for its chain lengths")
        plan["slice_chains"] = block_chains(args.slice_netlist, "ipe_slice")
        lengths = [flops for _, flops, _ in plan["slice_chains"]]
        print(f"floorplan: {len(lengths)} slice chains of {min(lengths)} to {max(lengths)} flops in {args.slice_netlist}")

    spare_plan(plan, sizes, args.spare_mix)
    print(f"floorplan: {len(plan['spare_clusters'])} spare clusters with {plan['spare_flops']} flops, every point of "
          f"the logic within {max(plan['spare_worst_reach'].values()):.1f} um of a centre "
          f"(reach {plan['spare_reach']:.0f} um)")
    for note in plan["notes"]:
        print(f"floorplan: note: {note}")
    print(f"floorplan: die {plan['die'][2]:.2f} x {plan['die'][3]:.2f} um, "
          f"utilization {plan['utilization']:.1%}")
    with open(args.out + ".json", "w") as out:
        json.dump(plan, out, indent=1)
    write_tcl(plan, args.out + ".tcl")
    write_make(plan, args.out + ".mk")


if __name__ == "__main__":
    main()
