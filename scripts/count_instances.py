#!/usr/bin/env python3
# Design instance and macro count

import argparse
import re
import sys
from pathlib import Path

import netlist

MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_c\d+_")


def count(path, block):
    cells = 0
    fill = 0
    spares = 0
    macros = {name: 0 for name in MACROS}
    blocks = 0
    unknown = []
    for module in netlist.read(path).values():
        for instance in module.instances:
            if instance.cell in macros:
                macros[instance.cell] += 1
            elif instance.cell == block:
                blocks += 1
            elif not CELL.match(instance.cell):
                unknown.append(instance)
            elif FILL.match(instance.cell):
                fill += 1
            elif SPARE.match(instance.name):
                spares += 1
            else:
                cells += 1
    return cells, fill, macros, blocks, unknown, spares


def placed(path):
    """Placed instances of a final DEF without fill, and the spares among them."""
    instances = 0
    spares = 0
    in_components = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            return instances, spares
        if not in_components or not line.lstrip().startswith("- "):
            continue
        words = line.split()
        if len(words) < 3:
            raise netlist.NetlistError(f"{path}: unparsed component line: {line.strip()}")
        if FILL.match(words[2]):
            continue
        instances += 1
        spares += bool(SPARE.match(words[1]))
    raise netlist.NetlistError(f"{path}: no end of COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description="Count the instances and macros of the whole design.")
    parser.add_argument("--top", type=Path, required=True, help="top-level netlist")
    parser.add_argument("--slice", type=Path, required=True, help="slice netlist")
    parser.add_argument("--block", default="ipe_slice", help="slice module name")
    parser.add_argument("--plan", type=int, default=290000, help="planned placed instances")
    parser.add_argument("--top-def", type=Path, help="top's final DEF, for its placed instances")
    parser.add_argument("--slice-def", type=Path, help="slice's final DEF, for its placed instances")
    parser.add_argument("--macros", type=int, default=50, help="required macro count")
    arguments = parser.parse_args()

    # count each level
    levels = {}
    for level, path in (("slice", arguments.slice), ("top", arguments.top)):
        print(f"count_instances: reading {level} netlist {path}")
        if not path.is_file():
            sys.exit(f"count_instances: FAIL, {path} is missing")
        try:
            levels[level] = count(path, arguments.block)
        except netlist.NetlistError as error:
            sys.exit(f"count_instances: FAIL, {error}")
        cells, fill, macros, blocks, unknown, spares = levels[level]
        for instance in unknown[:10]:
            print(f"count_instances: {path}: {instance.name} is {instance.cell}, neither a cell nor a macro")
        if unknown:
            sys.exit(f"count_instances: FAIL, {len(unknown)} instances of {path} not classified")
        macro_text = ", ".join(f"{number} {name}" for name, number in macros.items())
        print(f"count_instances: {level}: {cells} standard cells and {spares} spare cells "
              f"({fill} fill left out), {macro_text}, {blocks} {arguments.block}")

    slice_cells, _, slice_macros, slice_blocks, _, slice_spares = levels["slice"]
    top_cells, _, top_macros, slices, _, top_spares = levels["top"]
    if slice_blocks:
        sys.exit(f"count_instances: FAIL, the slice netlist holds {slice_blocks} {arguments.block}")

    # add up the top and its slices
    slice_total = slice_cells + sum(slice_macros.values())
    top_total = top_cells + sum(top_macros.values())
    total = top_total + slices * slice_total
    macros = sum(top_macros.values()) + slices * sum(slice_macros.values())
    spares = top_spares + slices * slice_spares
    ratio = total / arguments.plan
    print(f"count_instances: slice {slice_total} instances, top {top_total} instances, {slices} slices, "
          f"without spares")
    print(f"count_instances: design {total} instances without spares, {ratio:.3f} of the planned {arguments.plan}")
    print(f"count_instances: design {total + spares} instances with {spares} spares")
    print(f"count_instances: design {macros} macros, {arguments.macros} required")

    # placed instances, taps included, from the final layouts
    if arguments.top_def and arguments.slice_def:
        try:
            top_placed, top_placed_spares = placed(arguments.top_def)
            slice_placed, slice_placed_spares = placed(arguments.slice_def)
        except (OSError, netlist.NetlistError) as error:
            sys.exit(f"count_instances: FAIL, {error}")
        # the top's DEF holds each slice as one instance
        with_spares = top_placed - slices + slices * slice_placed
        spares_placed = top_placed_spares + slices * slice_placed_spares
        without = with_spares - spares_placed
        print(f"count_instances: placed without fill, slice {slice_placed} ({slice_placed_spares} spares), "
              f"top {top_placed - slices} ({top_placed_spares} spares) besides its slices")
        print(f"count_instances: placed {with_spares} with spares, {without} without, "
              f"{without / arguments.plan:.3f} of the planned {arguments.plan}")

    if macros != arguments.macros:
        print(f"count_instances: FAIL, {macros} macros where {arguments.macros} are required")
        sys.exit(1)
    print("count_instances: PASS")


if __name__ == "__main__":
    main()
