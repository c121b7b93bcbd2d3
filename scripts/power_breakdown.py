#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["macros", "flops", "clock tree", "data buffers", "combinational", "fill and tap"]
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
MACRO_CLOCKS = {
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "ipe_slice": {"clk": None},
}
TOP_UNITS = [
    (r"^u_dispatch$", "dispatch"),
    (r"^g_spine\.u_request_", "request spine"),
    (r"^g_spine\.u_response_", "response spine"),
    (r"^u_run_bounds$", "run bounds"),
    (r"^u_fill_router$", "fill router"),
    (r"^u_rob$", "reorder buffer"),
    (r"^u_hash$", "hash"),
    (r"^u_axi_slave$", "AXI4-Lite slave"),
    (r"^u_result_out$", "result port"),
    (r"^u_slice\d$", "slices"),
    (r"^spare_", "spare cells"),
]


class InputError(Exception):
    pass


def log(message):
    print(f"power breakdown: {message}", flush=True)


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path} line {number}: power figure not understood: {line}") from None
        if any(math.isnan(value) or value < 0 for value in values):
            raise InputError(f"{path} line {number}: negative or missing power: {line}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            raise InputError(f"{path} line {number}: parts do not add up to the total")
        if name in rows:
            raise InputError(f"{path} line {number}: instance {name} listed twice")
        rows[name] = (cell, internal + switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            raise InputError(f"{path} line {number}: not understood: {line}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path} line {number}: figure not understood: {line}") from None
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_figures(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    needed = ["power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_netlist(path, design):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise InputError(str(error)) from None
    if design not in modules:
        raise InputError(f"{path}: no module {design}")
    return modules[design]


def unit_of(name, level):
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")]
    if name.startswith("spare_"):
        return "spare cells"
    if len(parts) == 1:
        return "logic named by synthesis or the flow"
    scope = parts[0] if not parts[0].startswith("g_") else ".".join(parts[:2])
    if level == "ipe_top":
        for pattern, label in TOP_UNITS:
            if re.search(pattern, scope):
                return label
        return "other"
    return scope


def trace_clocks(module, cells):
    """Return the clock tree's instances and, for each clock sink, whether a
    clock gate stands above it."""
    instances = {instance.name.lstrip("\\"): instance for instance in module.instances}
    drivers = {}
    for name, instance in instances.items():
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS and not cells[name].startswith(("fake", "ipe_")):
                for bit in bits:
                    drivers[bit] = (name, instance)
    tree = set()
    gated_nets = {}

    def gated(net, depth=0):
        if net in gated_nets:
            return gated_nets[net]
        gated_nets[net] = False
        if net not in drivers or depth > 64:
            return False
        name, instance = drivers[net]
        cell = cells[name]
        tree.add(name)
        if CLOCK_GATE.match(cell):
            gated(instance.bit("CLK"), depth + 1)
            result = True
        elif BUFFER.match(cell):
            result = gated(instance.bit("A"), depth + 1)
        elif cell.startswith("AO22"):
            # clock select: the functional and the scan clock
            results = [gated(instance.bit(pin), depth + 1) for pin in ("A1", "B1")]
            result = any(results)
        else:
            tree.discard(name)
            result = False
        gated_nets[net] = result
        return result

    sinks = {}
    for name, instance in instances.items():
        cell = cells[name]
        if FLOP.match(cell):
            clock = instance.bit("CLK")
            if clock is None:
                raise InputError(f"flop {name} has no clock pin")
            sinks[name] = gated(clock)
        elif cell in MACRO_CLOCKS:
            for pin in MACRO_CLOCKS[cell]:
                clock = instance.bit(pin)
                if clock is None:
                    raise InputError(f"macro {name} has no pin {pin}")
                sinks[f"{name}/{pin}"] = gated(clock)
    return tree, sinks


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by group and unit.")
    parser.add_argument("run", type=Path, help="the run's output folder")
    parser.add_argument("--design", required=True, choices=["ipe_slice", "ipe_top"])
    parser.add_argument("--netlist", type=Path, help="default: RUN/layout/final.v")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        log(f"reading {args.run}")
        figures = read_figures(args.run / "report.json")
        rows = read_instances(args.run / "power" / "instances.tsv")
        activity = read_activity(args.run / "activity" / "activity.tcl")
        module = read_netlist(args.netlist or args.run / "layout" / "final.v", args.design)
        cells = {instance.name.lstrip("\\"): instance.cell for instance in module.instances}
        # The netlist leaves out the fill, decap and tap cells
        missing = [name for name, row in rows.items() if name not in cells and not PHYSICAL.match(row[0])]
        if missing:
            raise InputError(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
        unlisted = [name for name in cells if name not in rows]
        if unlisted:
            raise InputError(f"{len(unlisted)} instances of the netlist have no power, first {unlisted[0]}")
        log(f"{len(rows)} instances, {len(activity)} pins with activity")
        tree, sinks = trace_clocks(module, cells)
        log(f"clock tree of {len(tree)} cells above {len(sinks)} clock pins")

        # Sort every instance into a group and a unit
        level_groups = defaultdict(float)
        macro_kinds = defaultdict(float)
        unit_groups = defaultdict(lambda: defaultdict(float))
        leakage = 0.0
        for name, (cell, dynamic, leak) in rows.items():
            leakage += leak
            if cell in MACRO_CLOCKS:
                group = "macros"
                macro_kinds[cell] += dynamic
            elif PHYSICAL.match(cell):
                group = "fill and tap"
            elif name in tree or CLOCK_GATE.match(cell):
                group = "clock tree"
            elif FLOP.match(cell):
                group = "flops"
            elif BUFFER.match(cell):
                group = "data buffers"
            else:
                group = "combinational"
            level_groups[group] += dynamic
            unit = "clock tree" if group == "clock tree" else unit_of(name, args.design)
            unit_groups[unit][group] += dynamic
            unit_groups[unit]["leakage"] += leak

        power = figures["power_mw"]
        listed = 1e3 * (sum(level_groups.values()) + leakage)
        estimates = power - listed
        if estimates < -0.01:
            raise InputError(f"the instances add up to {listed:.2f} mW, above the run's {power:.2f} mW")
        if abs(1e3 * leakage - figures["leakage_power_mw"]) > 0.01 + 0.001 * figures["leakage_power_mw"]:
            raise InputError(f"leakage adds up to {1e3 * leakage:.3f} mW, the run gives {figures['leakage_power_mw']:.3f} mW")

        # Enable duty and clock activity of each macro
        clock_rate = max(rate for rate, _ in activity.values())
        macros = []
        for name, (cell, dynamic, leak) in sorted(rows.items()):
            if cell not in MACRO_CLOCKS:
                continue
            for clock_pin, enable_pin in MACRO_CLOCKS[cell].items():
                clock_key = f"{name}.{clock_pin}"
                if clock_key not in activity:
                    raise InputError(f"no activity for {clock_key}")
                duty = None
                if enable_pin:
                    enable_key = f"{name}.{enable_pin}"
                    if enable_key not in activity:
                        raise InputError(f"no activity for {enable_key}")
                    duty = activity[enable_key][1]
                edges = activity[clock_key][0] / clock_rate
                macros.append((name, cell, clock_pin, duty, edges, 1e3 * (dynamic + leak), sinks[f"{name}/{clock_pin}"]))

        # Gating coverage of the flops
        coverage = defaultdict(lambda: [0, 0])
        for sink, is_gated in sinks.items():
            if "/" in sink:
                continue
            for key in ("level", unit_of(sink, args.design)):
                coverage[key][0] += 1
                coverage[key][1] += int(is_gated)
    except InputError as error:
        log(f"FAIL {error}")
        return 1

    # Write the tables
    def mw(value):
        return f"{1e3 * value:.2f}"

    out = []
    title = args.title
    out += [title, "-" * len(title), ""]
    out += [f".. Generated by scripts/power_breakdown.py from the sign-off run in {args.run.name}; do not edit.", ""]
    out += [f"Power check at the typical corner, mode func, over the whole workload run of "
            f"{figures['workload_ns']:,.1f} ns: {power:.2f} mW in all.", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - Power (mW)"]
    for cell, value in sorted(macro_kinds.items()):
        out += [f"   * - macros, {cell} (Liberty)", f"     - {mw(value)}"]
    for group in GROUPS[1:]:
        out += [f"   * - {group}", f"     - {mw(level_groups[group])}"]
    out += ["   * - leakage, all cells and macros", f"     - {mw(leakage)}"]
    if args.design == "ipe_top":
        out += ["   * - slices at their own runs' power, and the specification's estimates for the reorder banks",
                f"     - {max(estimates, 0.0):.2f}"]
    else:
        out += ["   * - macro estimates of the specification", f"     - {max(estimates, 0.0):.2f}"]
    out += ["   * - total", f"     - {power:.2f}", ""]
    own = power - figures["macro_power_mw"]
    out += [f"The level's own standard cells (power less macro power) take {own:.2f} mW.", ""]

    out += ["By unit. Synthesis names registers by unit but not the logic between them, so buffers and "
            "gates that carry no unit name are listed together, and the clock tree apart:", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Unit"]
    columns = ["macros", "flops", "clock tree", "data buffers", "combinational", "leakage"]
    out += [f"     - {column} (mW)" for column in columns]
    out += ["     - flops gated"]
    for unit in sorted(unit_groups, key=lambda key: -sum(unit_groups[key].values())):
        values = unit_groups[unit]
        flops, flops_gated = coverage.get(unit, [0, 0])
        out += [f"   * - {unit}"] + [f"     - {mw(values[column])}" for column in columns]
        out += [f"     - {flops_gated} of {flops}" if flops else "     - none"]
    level_flops, level_gated = coverage["level"]
    out += ["", f"Gating coverage of the level: {level_gated} of {level_flops} flops "
            f"({100.0 * level_gated / max(level_flops, 1):.1f}%) stand behind a clock gate.", ""]

    out += ["Macros, with the enable's duty and the clock pin's edges per clock edge:", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - Macro", "     - Clock pin", "     - Enable duty",
            "     - Clock edges", "     - Gated", "     - Power (mW)"]
    for name, cell, clock_pin, duty, edges, total, is_gated in macros:
        out += [f"   * - {name} ({cell})", f"     - {clock_pin}", f"     - {duty:.3f}" if duty is not None else "     - n/a",
                f"     - {edges:.3f}", f"     - {'yes' if is_gated else 'no'}", f"     - {total:.2f}"]
    out += [""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    log(f"{args.design} {power:.2f} mW, coverage {level_gated} of {level_flops} flops, written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
