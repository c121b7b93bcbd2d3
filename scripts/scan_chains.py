#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+\w*_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(L|R|SL)$")
# A step of the top's chains passes up to 10 repair and hold buffers, after its
# scan_in ports, so the trace follows far more than that before it gives up
SEARCH_DEPTH = 64


class Chain:
    def __init__(self, input_bit):
        self.input_bit = input_bit
        self.output_bit = None
        self.flops = 0
        self.latches = 0
        self.invert = 0
        self.path = []
        self.parts = []
        self.error = None


class Design:
    def __init__(self, module, blocks, scan_in, scan_out):
        self.module = module
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out

        # join the nets that assignments connect
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.net(left)] = self.net(right)

        # index the loads of every net by instance and pin bit
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    self.loads[self.net(bit)].append((instance, pin, index))
        self.outputs = {self.net(bit): index
                        for index, bit in enumerate(reversed(module.port_bits(scan_out)))}

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def next_elements(self, net, invert):
        """Follow buffers and inverters from a net to the chain elements it reaches."""
        found = []
        pending = [(self.net(net), invert, 0)]
        seen = set()
        while pending:
            net, invert, depth = pending.pop()
            if net in seen or depth > SEARCH_DEPTH:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], invert))
            for instance, pin, index in self.loads.get(net, []):
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, invert))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, invert))
                elif cell in self.blocks and pin == self.scan_in:
                    found.append(("block", (instance, index), invert))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.net(instance.bit("Y")), invert, depth + 1))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.net(instance.bit("Y")), invert ^ 1, depth + 1))
        return found

    def trace(self, input_bit, visited):
        chain = Chain(input_bit)
        net = self.module.port_bits(self.scan_in)[::-1][input_bit]
        invert = 0
        while True:
            found = self.next_elements(net, invert)
            if not found:
                chain.error = f"broken after {chain.path[-1] if chain.path else 'the port'}: {net} reaches no element"
                return chain
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                chain.error = f"forks at {net} into {names}"
                return chain
            kind, element, invert = found[0]

            # end at the output port
            if kind == "port":
                chain.output_bit = element
                chain.invert = invert
                if chain.flops == 0:
                    chain.error = "holds no flop"
                return chain

            # step through a scan flop, which shifts out inverted on QN
            if kind == "flop":
                if element.name in visited:
                    chain.error = f"reaches {element.name} a second time"
                    return chain
                visited.add(element.name)
                chain.flops += 1
                chain.path.append(element.name)
                net = element.bit("QN")
                invert ^= 1

            # pass a lockup latch, which holds for half a cycle only
            elif kind == "latch":
                if element.name in visited:
                    chain.error = f"reaches {element.name} a second time"
                    return chain
                visited.add(element.name)
                chain.latches += 1
                net = element.bit("Q")

            # pass a hard block's own chain
            else:
                instance, index = element
                inner = self.blocks[instance.cell].get(index)
                if inner is None or inner.error:
                    chain.error = f"enters {instance.name} chain {index}, which is not a good chain"
                    return chain
                own = chain.flops - sum(before + flops for before, _, flops in chain.parts)
                chain.parts.append((own, f"{instance.name} chain {index}", inner.flops))
                chain.flops += inner.flops
                chain.latches += inner.latches
                chain.path.append(f"{instance.name}[{index}]")
                invert ^= inner.invert
                net = instance.bit(self.scan_out, inner.output_bit)
            if net is None:
                chain.error = f"ends at an unconnected output after {chain.path[-1]}"
                return chain


def describe(item):
    kind, element, _ = item
    if kind == "port":
        return f"output bit {element}"
    if kind == "block":
        return f"{element[0].name} chain {element[1]}"
    return element.name


def trace_design(module, blocks, scan_in, scan_out):
    design = Design(module, blocks, scan_in, scan_out)
    visited = set()
    chains = [design.trace(bit, visited) for bit in range(len(module.port_bits(scan_in)))]
    unchained = [instance for instance in module.instances
                 if (SCAN_FLOP.match(instance.cell) and instance.name not in visited)
                 or PLAIN_FLOP.match(instance.cell)]
    return chains, unchained


def write_testbench(path, module, chains, clock, settings, cycles):
    lines = [f"// Scan shift testbench for {module.name}", "", "`timescale 1ns / 1ps", "",
             "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    for name, values in (("INPUT_BIT", [c.input_bit for c in chains]),
                         ("OUTPUT_BIT", [c.output_bit for c in chains]),
                         ("LENGTH", [c.flops for c in chains]),
                         ("INVERT", [c.invert for c in chains])):
        lines.append(f"  localparam int {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};")
    lines.append("")

    # ports
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  logic{width} {port};")
    lines += ["", "  int errors;", "  int compared;", "  logic expected;", "",
              "  logic [CYCLES-1:0] pattern [CHAINS];", ""]
    connections = ",\n".join(f"    .{port} ({port})" for port in module.ports)
    lines += [f"  {module.name} u_dut (", connections, "  );", ""]

    # stimulus
    lines += ["  initial begin", "    errors = 0;", "    compared = 0;", "",
              "    // hold every input, then enter shift mode"]
    for port in module.ports:
        if module.directions.get(port) == "input" and port != clock:
            value = settings.get(port, "'0")
            lines.append(f"    {port} = {value};")
    lines.append(f"    {clock} = 1'b0;")
    lines += ["", "    // draw the patterns"]
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      for (int t = 0; t < CYCLES; t++) begin")
    lines.append("        pattern[c][t] = 1'($urandom >> 7);")
    lines += ["      end", "    end", "    #5;", ""]
    lines += ["    // shift and compare each chain once its first bit is out",
              "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        scan_in[INPUT_BIT[c]] = pattern[c][edge_count - 1];",
              "      end",
              f"      #5 {clock} = 1'b1;",
              f"      #5 {clock} = 1'b0;",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        if (edge_count >= LENGTH[c]) begin",
              "          expected = pattern[c][edge_count - LENGTH[c]] ^ 1'(INVERT[c]);",
              "          compared++;",
              "          if (scan_out[OUTPUT_BIT[c]] !== expected) begin",
              "            errors++;",
              "            if (errors <= 20) begin",
              "              $display(\"scan_sim: edge %0d: scan_out[%0d] is %b, expected %b\","
              " edge_count, OUTPUT_BIT[c], scan_out[OUTPUT_BIT[c]], expected);",
              "            end",
              "          end",
              "        end",
              "      end",
              "      if (edge_count % 250 == 0) begin",
              "        $display(\"scan_sim: %0d of %0d shift cycles, %0d mismatches\", edge_count, CYCLES, errors);",
              "      end",
              "    end", ""]
    lines += ["    // report",
              "    if (errors != 0 || compared == 0) begin",
              "      $error(\"scan_sim: %0d of %0d compared bits wrong\", errors, compared);",
              "      $display(\"scan_sim: FAIL, %0d of %0d compared bits wrong\", errors, compared);",
              "    end else begin",
              "      $display(\"scan_sim: PASS, %0d chains, %0d bits compared\", CHAINS, compared);",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def read_module(path, name):
    print(f"scan_chains: reading {path}")
    modules = netlist.read(path)
    if name not in modules:
        raise netlist.NetlistError(f"{path} has no module {name}")
    return modules[name]


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and write a shift testbench.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("top", help="module to trace")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hard block whose chains the top passes through")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--max-spread", type=int, default=1,
                        help="most flops by which two chains may differ at the ports")
    parser.add_argument("--testbench", type=Path, help="shift testbench to write")
    parser.add_argument("--clock", default="clk", help="port that clocks the shift")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift")
    arguments = parser.parse_args()

    try:
        # trace the blocks first, then the level itself
        blocks = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            chains, unchained = trace_design(read_module(Path(path), name), {},
                                             arguments.scan_in, arguments.scan_out)
            blocks[name] = {chain.input_bit: chain for chain in chains}
            print(f"scan_chains: block {name}, {len(chains)} chains, "
                  f"{sum(c.flops for c in chains)} flops")
        module = read_module(arguments.netlist, arguments.top)
    except (netlist.NetlistError, FileNotFoundError) as error:
        sys.exit(f"scan_chains: FAIL, {error}")
    if arguments.scan_in not in module.ranges or arguments.scan_out not in module.ranges:
        sys.exit(f"scan_chains: FAIL, {arguments.top} has no {arguments.scan_in} or {arguments.scan_out} port")
    missing = {i.cell for i in module.instances
               if not netlist_cell(i.cell) and i.cell not in blocks and not i.cell.startswith("fake")}
    if missing:
        sys.exit(f"scan_chains: FAIL, no netlist for the blocks {', '.join(sorted(missing))}")

    chains, unchained = trace_design(module, blocks, arguments.scan_in, arguments.scan_out)

    # report every chain
    failed = False
    for chain in chains:
        target = f"scan_out[{chain.output_bit}]" if chain.output_bit is not None else "nowhere"
        order = "".join(f" ({own} own flops, then {name} of {flops})" for own, name, flops in chain.parts)
        print(f"scan_chains: chain scan_in[{chain.input_bit}] to {target}: {chain.flops} flops at the ports{order}, "
              f"{chain.latches} lockup latches, {'inverting' if chain.invert else 'not inverting'}")
        if chain.error:
            print(f"scan_chains: FAIL chain scan_in[{chain.input_bit}] {chain.error}")
            failed = True
        elif chain.flops > arguments.max_length:
            print(f"scan_chains: FAIL chain scan_in[{chain.input_bit}] has {chain.flops} flops, "
                  f"over {arguments.max_length}")
            failed = True
    for instance in unchained[:10]:
        print(f"scan_chains: {instance.name} ({instance.cell}) is on no chain")
    if unchained:
        print(f"scan_chains: FAIL, {len(unchained)} flops on no chain")
        failed = True
    lengths = [chain.flops for chain in chains]
    total = sum(lengths)
    print(f"scan_chains: {len(chains)} chains, {total} flops, longest {max(lengths, default=0)}, "
          f"shortest {min(lengths, default=0)}")
    segments = [own for chain in chains for own, _, _ in chain.parts]
    if segments:
        print(f"scan_chains: {len(segments)} chains lead {min(segments)} to {max(segments)} own flops into a block's chain")
    whole = [chain.flops for chain in chains if not chain.error]
    if whole and max(whole) - min(whole) > arguments.max_spread:
        print(f"scan_chains: FAIL, chains at the ports hold {min(whole)} to {max(whole)} flops, "
              f"more than {arguments.max_spread} apart")
        failed = True
    if failed:
        print(f"scan_chains: FAIL {arguments.netlist}")
        sys.exit(1)

    # write the shift testbench
    if arguments.testbench:
        settings = dict(entry.split("=", 1) for entry in arguments.set)
        cycles = max(lengths) + 32
        write_testbench(arguments.testbench, module, chains, arguments.clock, settings, cycles)
        print(f"scan_chains: shift testbench of {cycles} cycles in {arguments.testbench}")
    print(f"scan_chains: PASS {arguments.netlist}")


def netlist_cell(cell):
    return re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", cell) is not None


if __name__ == "__main__":
    main()
