#!/usr/bin/env python3
# Scan view of a resynthesized top netlist

import argparse
import re
import sys
from pathlib import Path

from netlist import NetlistError, read

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTER_CELLS = re.compile(r"^INV")
REGISTER_CELLS = re.compile(r"^(DFF|SDF)")
HEADER = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*$")


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def fail(message):
    sys.exit(f"eco_scan_netlist: FAIL, {message}")


def single_module(path):
    try:
        modules = read(path)
    except NetlistError as error:
        fail(str(error))
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    return next(iter(modules.values()))


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        return None
    return bits[0]


def drivers(module):
    table = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS or pin.startswith("scan_out"):
                for index, bit in enumerate(reversed(bits)):
                    table[bit] = (instance, pin, index)
    return table


def main():
    parser = argparse.ArgumentParser(description="Give the registers of a resynthesized netlist the scan connections of the routed layout.")
    parser.add_argument("--layout", type=Path, required=True, help="netlist written from the routed layout")
    parser.add_argument("--synth", type=Path, required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # read both netlists
    print(f"eco_scan_netlist: reading {arguments.layout}", flush=True)
    layout = single_module(arguments.layout)
    print(f"eco_scan_netlist: reading {arguments.synth}", flush=True)
    synth = single_module(arguments.synth)
    layout_driver = drivers(layout)
    layout_inputs = {bit for port in layout.ports if layout.directions.get(port) == "input" for bit in layout.port_bits(port)}
    synth_by_name = {instance.name: instance for instance in synth.instances}
    synth_ports = {bit for port in synth.ports for bit in synth.port_bits(port)}

    # clock net of each layout leaf, by a register that the synthesized netlist also holds
    leaf_clock = {}
    for instance in layout.instances:
        if REGISTER_CELLS.match(instance.cell) and instance.name in synth_by_name:
            leaf_clock.setdefault(pin_net(instance, "CLK"), pin_net(synth_by_name[instance.name], "CLK"))

    lockups = [instance for instance in layout.instances if instance.name.startswith("scan_lockup_")]
    lockup_net = {instance.name: f"eco_{instance.name}_q" for instance in lockups}

    # Follow a layout net back through buffers, delay cells and inverters to its
    # source, and name that source in the synthesized netlist. An odd number of
    # inverters gets one inverter of the source there.
    inverted = {}
    added = []

    def source_of(net):
        seen = 0
        odd = False
        while True:
            if net in layout_inputs:
                if net not in synth_ports:
                    fail(f"port {net} of the layout is not in the synthesized netlist")
                return net, odd
            if net not in layout_driver:
                fail(f"layout net {net} has no driver")
            instance, pin, index = layout_driver[net]
            if PASS_CELLS.match(instance.cell) or INVERTER_CELLS.match(instance.cell):
                odd ^= bool(INVERTER_CELLS.match(instance.cell))
                net = pin_net(instance, "A")
                seen += 1
                if seen > 100:
                    fail(f"buffer chain too long at {net}")
                continue
            if instance.name in lockup_net:
                return lockup_net[instance.name], odd
            target = synth_by_name.get(instance.name)
            if target is None:
                fail(f"source {instance.name} ({instance.cell}) of a scan net is not in the synthesized netlist")
            bits = target.pins.get(pin)
            if not bits:
                fail(f"{instance.name} has no pin {pin} in the synthesized netlist")
            return list(reversed(bits))[index], odd

    def resolve(net):
        source, odd = source_of(net)
        if not odd:
            return source
        if source not in inverted:
            inverted[source] = f"eco_inverted_{len(inverted)}"
            added.append(f"  wire {inverted[source]} ;")
            added.append(f"  INVx1_ASAP7_75t_R {inverted[source]}_cell ( .A({verilog_name(source)}), .Y({verilog_name(inverted[source])}) );")
        return inverted[source]

    # scan pins of every register, and its layout cell
    register_edits = {}
    for instance in layout.instances:
        if not REGISTER_CELLS.match(instance.cell):
            continue
        if instance.name not in synth_by_name:
            fail(f"register {instance.name} of the layout is not in the synthesized netlist")
        extra = {}
        for pin in ("SI", "SE"):
            net = pin_net(instance, pin)
            if net is not None:
                extra[pin] = resolve(net)
        register_edits[instance.name] = (instance.cell, extra)
    synth_registers = {instance.name for instance in synth.instances if REGISTER_CELLS.match(instance.cell)}
    missing = synth_registers - set(register_edits)
    if missing:
        fail(f"{len(missing)} registers of the synthesized netlist are not in the layout, such as {sorted(missing)[0]}")

    # lockup latches, each on the leaf clock of the register that launches into it
    for instance in lockups:
        clock = leaf_clock.get(pin_net(instance, "CLK"))
        if clock is None:
            clock = resolve(pin_net(instance, "CLK"))
        data = resolve(pin_net(instance, "D"))
        added.append(f"  wire {lockup_net[instance.name]} ;")
        added.append(f"  {instance.cell} {instance.name} ( .D({verilog_name(data)}), .CLK({verilog_name(clock)}), .Q({verilog_name(lockup_net[instance.name])}) );")

    # top chain outputs: the synthesized netlist drives them low, from a tie
    # cell or a buffer behind one
    scan_outputs = [bit for bit in synth_ports if bit.startswith("scan_out[")]
    tie_owner = {}
    for instance in synth.instances:
        if instance.cell.startswith(("TIE", "BUF")):
            for bit in instance.pins.get("L", []) + instance.pins.get("H", []) + instance.pins.get("Y", []):
                tie_owner[bit] = instance.name
    rewired = 0
    drop = set()
    for bit in sorted(scan_outputs):
        if bit not in tie_owner:
            continue
        if bit not in layout_driver:
            fail(f"layout port {bit} has no driver")
        source = resolve(bit)
        drop.add(tie_owner[bit])
        index = bit[len("scan_out["):-1]
        added.append(f"  BUFx2_ASAP7_75t_R eco_scan_out_{index} ( .A({verilog_name(source)}), .Y({verilog_name(bit)}) );")
        rewired += 1

    # rewrite the synthesized netlist, block by block
    lines = arguments.synth.read_text().splitlines()
    out = []
    skipping = False
    for line in lines:
        if skipping:
            if line.strip().endswith(");"):
                skipping = False
            continue
        match = HEADER.match(line)
        if match:
            cell, name = match.groups()
            name = name.lstrip("\\")
            if name in drop:
                skipping = True
                continue
            if name in register_edits:
                layout_cell, extra = register_edits[name]
                out.append(line.replace(cell, layout_cell, 1))
                for pin, net in extra.items():
                    out.append(f"    .{pin}({verilog_name(net)}),")
                continue
        if line.strip() == "endmodule":
            out.extend(added)
        out.append(line)
    arguments.out.write_text("\n".join(out) + "\n")
    print(f"eco_scan_netlist: {len(register_edits)} registers given their layout cell and scan pins, "
          f"{len(lockups)} lockup latches, {rewired} chain outputs; wrote {arguments.out}")


if __name__ == "__main__":
    main()
