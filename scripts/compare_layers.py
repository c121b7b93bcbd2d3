#!/usr/bin/env python3
# Layer comparison of two routed DEFs

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SECTION = re.compile(r"^(PINS|SPECIALNETS|NETS|VIAS|FILLS)\s+\d+\s*;", re.MULTILINE)
ROUTE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\s|\bNEW\s")
TECH_VIA = re.compile(r"^VIA\s+(\S+).*?^END\s+\1", re.MULTILINE | re.DOTALL)
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;", re.MULTILINE)


class Unreadable(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else ""


def via_layers(text, lef_paths):
    layers = {}
    for path in lef_paths:
        for match in TECH_VIA.finditer(Path(path).read_text()):
            layers[match.group(1)] = tuple(LEF_LAYER.findall(match.group(0)))
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"via definition '{statement.strip()[:60]}'")
        named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if named:
            layers[words[1]] = named.groups()
        else:
            found = tuple(dict.fromkeys(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)))
            if not found:
                raise Unreadable(f"via {words[1]} names no layer")
            layers[words[1]] = found
    return layers


def route_items(owner, route, vias, items):
    """Add each wire and via of one routing statement to its layers."""
    tokens = re.findall(r"\(|\)|[^\s()]+", route)
    if not tokens:
        raise Unreadable(f"empty route of {owner}")
    layer = tokens[0]
    rest = tokens[1:]
    points = []
    index = 0
    while index < len(rest):
        token = rest[index]
        if token == "(":
            end = rest.index(")", index)
            values = rest[index + 1:end]
            if len(values) < 2:
                raise Unreadable(f"point {' '.join(values)} of {owner}")
            x = points[-1][0] if values[0] == "*" and points else values[0]
            y = points[-1][1] if values[1] == "*" and points else values[1]
            points.append((x, y, tuple(values[2:])))
            index = end + 1
        elif token in ("RECT", "VIRTUAL"):
            end = rest.index(")", index)
            items[layer][(owner, token, points[-1][:2] if points else None, tuple(rest[index + 2:end]))] += 1
            index = end + 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            items[layer][(owner, token, tuple(rest[index + 1:index + 2]))] += 1
            index += 2 if token != "TAPER" else 1
        elif token in vias:
            if not points:
                raise Unreadable(f"via {token} of {owner} has no point")
            for via_layer in vias[token]:
                items[via_layer][(owner, token, points[-1][:2])] += 1
            index += 1
        elif re.fullmatch(r"\d+", token) and layer not in vias:
            # the width of a special net's wire
            items[layer][(owner, "width", token)] += 1
            index += 1
        else:
            raise Unreadable(f"token '{token}' in a route of {owner}")
    for first, second in zip(points, points[1:]):
        ends = tuple(sorted([(first[0], first[1]), (second[0], second[1])]))
        items[layer][(owner, "wire", ends, first[2], second[2])] += 1
    if len(points) == 1 and not any(token in vias for token in rest):
        items[layer][(owner, "point", points[0])] += 1


def layer_items(path, lef_paths):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    if "END DESIGN" not in text:
        raise Unreadable(f"{path} has no END DESIGN")
    vias = via_layers(text, lef_paths)
    items = {}

    class Layers(dict):
        def __missing__(self, key):
            self[key] = Counter()
            return self[key]

    items = Layers()
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            if not statement.strip():
                continue
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                raise Unreadable(f"{name} statement '{statement.strip()[:60]}'")
            owner = head.group(1)
            starts = list(ROUTE_START.finditer(statement))
            for number, start in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(statement)
                route = statement[start.end():end]
                route = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE)\b", route)[0]
                route = re.sub(r"\+\s*SHAPE\s+\S+", "", route)
                route_items(owner, route, vias, items)
    for statement in section(text, "PINS").split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise Unreadable(f"PINS statement '{statement.strip()[:60]}'")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        for shape in re.finditer(r"\+\s*LAYER\s+(\S+)\s+((?:\(\s*\S+\s+\S+\s*\)\s*){2})", statement):
            items[shape.group(1)][(head.group(1), "pin", " ".join(shape.group(2).split()),
                                   placed.groups() if placed else None)] += 1
    for statement in section(text, "FILLS").split(";"):
        shape = re.search(r"-\s*LAYER\s+(\S+)(.*)", statement, re.DOTALL)
        if shape:
            items[shape.group(1)][("fill", " ".join(shape.group(2).split()))] += 1
    return items


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes differ between two DEFs.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        print(f"compare layers: reading {arguments.start}")
        start = layer_items(arguments.start, arguments.lef)
        print(f"compare layers: reading {arguments.eco}")
        eco = layer_items(arguments.eco, arguments.lef)
    except (Unreadable, ValueError) as error:
        print(f"compare layers: FAIL {error}")
        return 1

    rows = []
    changed = []
    for layer in sorted(set(start) | set(eco), key=lambda name: (re.sub(r"\d+", "", name), int(re.sub(r"\D", "", name) or 0))):
        added = sum((eco[layer] - start[layer]).values())
        removed = sum((start[layer] - eco[layer]).values())
        rows.append(f"{layer:6s} shapes {sum(start[layer].values()):8d} -> {sum(eco[layer].values()):8d}"
                    f"  added {added:5d}  removed {removed:5d}")
        if added or removed:
            changed.append(layer)
    for row in rows:
        print(f"compare layers: {row}")
    summary = f"changed layers: {' '.join(changed) if changed else 'none'}"
    print(f"compare layers: {summary}")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(rows + [summary]) + "\n")
    frozen = [layer for layer in arguments.frozen if layer in changed]
    unknown = [layer for layer in arguments.frozen if layer not in start and layer not in eco]
    if unknown:
        print(f"compare layers: note, no shapes on frozen layers {' '.join(unknown)} in either DEF")
    if frozen:
        print(f"compare layers: FAIL frozen layers changed: {' '.join(frozen)}")
        return 1
    print("compare layers: PASS, no frozen layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
