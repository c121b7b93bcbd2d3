#!/usr/bin/env python3
"""Netlist pin tie-off"""

import argparse
import re
import sys
from pathlib import Path


def pin_width(text, cell, pin):
    """Width of an input of a module, or None where the text does not declare it."""
    module = re.search(r"module\s+" + re.escape(cell) + r"\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        return None
    declaration = re.search(r"\binput\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", module.group(1))
    if not declaration:
        return None
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def main():
    parser = argparse.ArgumentParser(description="tie an input pin of every instance of a cell to 0")
    parser.add_argument("netlist")
    parser.add_argument("cell")
    parser.add_argument("pin")
    parser.add_argument("out")
    parser.add_argument("--declared-in", nargs="+", default=[],
                        help="files that declare the cell, where the netlist does not")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    width = None
    for path in [args.netlist, *args.declared_in]:
        width = width or pin_width(Path(path).read_text(), args.cell, args.pin)
    if width is None:
        print(f"tie-pin: FAIL no declaration of input {args.pin} of {args.cell}")
        return 1

    # find each instance of the cell and the pin's connection in it
    pieces, position, count = [], 0, 0
    for instance in re.finditer(r"^\s*" + re.escape(args.cell) + r"\s+(\\\S+|\w+)\s*\(", text, re.M):
        end = text.find(");", instance.end())
        connection = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\(").search(text, instance.end(), end)
        if not connection:
            print(f"tie-pin: FAIL {instance.group(1)} has no connection of {args.pin}")
            return 1

        # the connection ends at its balanced closing parenthesis
        depth, index = 1, connection.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        pieces += [text[position:connection.end()], f"{width}'b0)"]
        position = index
        count += 1
    if not count:
        print(f"tie-pin: FAIL no instance of {args.cell} in {args.netlist}")
        return 1

    Path(args.out).write_text("".join(pieces) + text[position:])
    print(f"tie-pin: {args.pin} of {count} instances of {args.cell} tied to 0 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
