#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
SLICE_PIN_REACH = 100.0
NORTH_BAND = 70.0
KEEPOUT = 70.0
LOW_LAYERS = {"M1", "M2", "M3", "M4"}
MAX_CHAIN = 1000
TOP_WEST = re.compile(r"^(lookup_|result_|scan_|clk$|rst_n$)")
# The clock pins stand on the west edge at the clock trunk's entry, between the slice rows
TOP_CLOCKS = re.compile(r"^(clk|scan_clk)$")
TOP_SOUTH = re.compile(r"^(fill_|s_axi_|axi_clk$|axi_rst_n$)")
# The top's chains at its ports: its own 8, and one ahead of each of the 4 slices' 12
LEVELS = {
    "slice": {"top_layer": "M6", "chains": 12, "utilization": 0.62},
    "top": {"top_layer": "M7", "chains": 56, "utilization": None},
}
SLICE_MASTER = "ipe_slice"


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.scale for v in die.groups()]
        self.rows = [self.row(m) for m in re.finditer(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M)]
        if len(self.rows) != len(re.findall(r"^ROW\s", text, re.M)):
            sys.exit(f"check floorplan: cannot read every ROW of {path}")
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                x, y, orient = match.groups()
                self.components[words[1]] = (words[2], int(x) / self.scale, int(y) / self.scale, orient)
            else:
                self.components[words[1]] = (words[2], None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None,
            }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            layer = re.search(r"LAYER\s+(\S+)", statement)
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = [int(v) / self.scale for v in rect.groups()]
                self.blockages.append((layer.group(1) if layer else "PLACEMENT", box))
        self.special = self.wires(self.section(text, "SPECIALNETS"))
        self.routes = self.wires(self.section(text, "NETS"))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    def row(self, match):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / self.scale, int(y) / self.scale
        return [x, y, x + int(count_x) * int(step_x) / self.scale, y + 0.27]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def wires(self, statements):
        shapes = []
        for statement in statements:
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)",
                                     statement):
                layer, width = match.group(1), int(match.group(2) or 0) / self.scale
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3))
                xs, ys, last = [], [], (0, 0)
                for px, py in points:
                    x = last[0] if px == "*" else int(px) / self.scale
                    y = last[1] if py == "*" else int(py) / self.scale
                    xs.append(x)
                    ys.append(y)
                    last = (x, y)
                half = width / 2
                shapes.append((layer, [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]))
        return shapes


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_setting(config, name):
    for line in open(config):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}: {message}")
        if not ok:
            self.faults += 1


def check_utilization(layout, sizes, target, report):
    core = [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows)]
    area = 0.0
    for master, x, y, orient in layout.components.values():
        if master not in sizes:
            report.check(False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        if height > 0.28 and x is not None:
            core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    report.check(abs(utilization - target) <= 0.01,
                 f"utilization {utilization:.1%} at the floorplan, target {target:.0%}")


def check_pins(layout, level, report):
    x0, y0, x1, y1 = layout.die
    misplaced = []
    for name, pin in layout.pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        if level == "slice":
            ok = abs(y - y1) < 0.5 and x - x0 <= SLICE_PIN_REACH
        elif TOP_CLOCKS.match(name):
            ok = abs(x - x0) < 0.5
        elif TOP_WEST.match(name):
            ok = abs(x - x0) < 0.5 and y >= y1 - NORTH_BAND
        elif TOP_SOUTH.match(name):
            ok = abs(y - y0) < 0.5
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f})")
    signal_pins = sum(1 for p in layout.pins.values() if p["use"] not in SUPPLY_USES)
    report.check(not misplaced, f"{signal_pins} signal pins on their edges"
                 + (f"; off: {', '.join(misplaced[:8])}" if misplaced else ""))


def check_macros(layout, sizes, level, report):
    centre = (layout.die[0] + layout.die[2]) / 2
    middle = (layout.die[1] + layout.die[3]) / 2
    wrong = []
    count = 0
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes or sizes[master][1] <= 0.28:
            continue
        count += 1
        if level == "slice" and master.startswith("fakeram"):
            # pins on the macro's left edge, so the west columns are mirrored to face east
            expected = "FN" if x + sizes[master][0] / 2 < centre else "N"
        elif level == "top" and master == "ipe_slice":
            # the south slices are mirrored to face their pins down to the south band
            expected = "FS" if y + sizes[master][1] / 2 < middle else "N"
        else:
            expected = "N"
        if orient != expected:
            wrong.append(f"{name} {orient} (expected {expected})")
    report.check(count > 0 and not wrong, f"{count} macros oriented"
                 + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


def check_layers(layout, config, top_layer, report):
    setting = read_setting(config, "MAX_ROUTING_LAYER")
    report.check(setting == top_layer, f"MAX_ROUTING_LAYER {setting}, required {top_layer}")
    limit = int(top_layer[1:])
    high = {layer for layer, box in layout.routes if int(layer[1:]) > limit}
    high |= {p["layer"] for p in layout.pins.values()
             if p["use"] not in SUPPLY_USES and p["layer"] and int(p["layer"][1:]) > limit}
    report.check(not high, f"signal pins and wires at or below {top_layer}"
                 + (f"; found {sorted(high)}" if high else ""))


def check_keepout(layout, report):
    x1, y1 = layout.die[2], layout.die[3]
    keepout = [x1 - KEEPOUT, y1 - KEEPOUT, x1, y1]
    inside = [name for name, (master, x, y, orient) in layout.components.items()
              if x is not None and overlaps([x, y, x + 0.01, y + 0.01], keepout)]
    rows = [row for row in layout.rows if overlaps(row, keepout)]
    shapes = [(layer, box) for layer, box in layout.special + layout.routes
              if layer in LOW_LAYERS and overlaps(box, keepout)]
    covered = {layer for layer, box in layout.blockages
               if layer in LOW_LAYERS and box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    report.check(not inside, f"no instance in the keep-out ({len(inside)} found)")
    report.check(not rows, f"no row in the keep-out ({len(rows)} found)")
    report.check(not shapes, f"no M1-M4 shape in the keep-out ({len(shapes)} found)")
    report.check(covered == LOW_LAYERS, f"routing blockages on {sorted(covered)} over the keep-out")


def trace_chains(layout, blocks=None):
    """Follow each scan_in pin through buffers and scan flops to a scan_out pin. A chain
    that enters a block's chain goes on from that chain's end, with its length."""
    blocks = blocks or {}
    net_of = {}
    for net, terms in layout.nets.items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net

    def next_hop(net):
        # search the buffer tree below a net for the one scan input or scan_out that it feeds
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.nets.get(current, []):
                master = layout.components.get(owner, ("",))[0]
                if owner == "PIN" and pin.startswith("scan_out["):
                    found.append(("end", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", owner))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", (owner, pin)))
                elif pin == "D" and master.startswith("DLL") and (owner, "Q") in net_of:
                    stack.append(net_of[(owner, "Q")])
                elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and (owner, "Y") in net_of:
                    stack.append(net_of[(owner, "Y")])
        return found

    chains = {}
    for name in layout.pins:
        match = re.match(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        net, length, own, end, visited, parts = net_of.get(("PIN", name)), 0, 0, None, set(), []
        while net:
            hops = next_hop(net)
            ends = [target for kind, target in hops if kind == "end"]
            steps = [(kind, target) for kind, target in hops if kind != "end" and target not in visited]
            if ends or len(steps) != 1:
                end = ends[0] if ends and not steps else None
                break
            kind, target = steps[0]
            visited.add(target)
            if kind == "flop":
                length += 1
                own += 1
                net = net_of.get((target, "QN"))
                continue

            # step over the block's chain, noting the segment of this level's flops before it
            owner, pin = target
            inner = blocks[layout.components[owner][0]].get(int(pin[len("scan_in["):-1]))
            if inner is None:
                break
            parts.append({"segment": own, "block": owner, "chain": pin, "flops": inner[0]})
            length += inner[0]
            own = 0
            net = net_of.get((owner, inner[1]))
        chains[int(match.group(1))] = (length, end, parts)
    return chains


def check_chains(layout, expected, report, blocks=None):
    chains = {index: chain for index, chain in trace_chains(layout, blocks).items() if chain[0] > 0}
    lengths = [length for length, end, parts in chains.values()]
    report.check(len(chains) == expected, f"{len(chains)} stitched chains at the ports, expected {expected}")
    if not lengths:
        return
    open_ends = [index for index, (length, end, parts) in chains.items() if end != f"scan_out[{index}]"]
    report.check(not open_ends, "every chain ends on its own scan_out"
                 + (f"; not: {open_ends}" if open_ends else ""))
    report.check(max(lengths) <= MAX_CHAIN, f"longest chain at the ports {max(lengths)} flops, limit {MAX_CHAIN}")
    report.check(max(lengths) - min(lengths) <= 1,
                 f"chains balanced at the ports, {min(lengths)} to {max(lengths)} flops")
    if not blocks:
        return

    # Every block chain is entered by one chain, behind a segment of this level's flops
    parts = [part for length, end, chain_parts in chains.values() for part in chain_parts]
    entered = {(part["block"], part["chain"]) for part in parts}
    instances = [name for name, component in layout.components.items() if component[0] in blocks]
    block_chains = sum(len(blocks[layout.components[name][0]]) for name in instances)
    report.check(len(parts) == len(entered) == block_chains
                 and all(len(chain_parts) <= 1 for length, end, chain_parts in chains.values()),
                 f"{len(parts)} chains lead into the {block_chains} chains of {len(instances)} blocks, one each")
    own = [length for length, end, chain_parts in chains.values() if not chain_parts]
    if own and parts:
        segments = [part["segment"] for part in parts]
        inner = [part["flops"] for part in parts]
        print(f"note: {len(own)} chains of this level's own flops hold {min(own)} to {max(own)}, and {len(parts)} "
              f"segments of {min(segments)} to {max(segments)} flops lead into block chains of {min(inner)} to "
              f"{max(inner)}")


def block_chains(path):
    """{scan_in index: (flops, scan_out pin)} of a hardened block's layout."""
    print(f"check floorplan: block chains from {path}")
    chains = trace_chains(Def(path))
    if not chains or any(end is None or length == 0 for length, end, parts in chains.values()):
        sys.exit(f"check floorplan: cannot trace every chain of {path}")
    return {index: (length, end) for index, (length, end, parts) in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    parser.add_argument("--slice-def", help="the slice's layout, whose chains the top's chains lead into")
    args = parser.parse_args()

    targets = LEVELS[args.level]
    print(f"check floorplan: {args.level} {args.stage}, {args.layout}")
    layout = Def(args.layout)
    sizes = read_sizes(args.lef)
    report = Report()

    if args.stage == "floorplan" and targets["utilization"]:
        check_utilization(layout, sizes, targets["utilization"], report)
    if args.stage == "placed":
        check_pins(layout, args.level, report)
    check_macros(layout, sizes, args.level, report)
    check_layers(layout, args.config, targets["top_layer"], report)
    if args.level == "top":
        check_keepout(layout, report)
    if args.stage == "placed" and args.level == "top":
        if not args.slice_def:
            sys.exit("check floorplan: the top's chains need the slice's layout (--slice-def)")
        check_chains(layout, targets["chains"], report, {SLICE_MASTER: block_chains(args.slice_def)})
    elif args.stage == "placed":
        check_chains(layout, targets["chains"], report)
    else:
        print("note: pins and chains are placed after global placement and are checked on a placed layout")

    print(f"check floorplan: {report.faults} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
