#!/usr/bin/env python3
"""Traces the scan chains of the routed netlists and writes what the testbench expects."""

import argparse
import json
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
RESET_FLOP = re.compile(r"^DFFASR")
PARTITION = "twe_partition"


def pin_net(instance, pin):
    """Net on a single-bit pin, or None where the pin is left open."""
    bits = instance.pins.get(pin)
    return bits[0] if bits else None


class Level:
    """Connectivity of one module, with the chains of its hardened blocks."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances.values():
            pins = outputs.get(instance.cell)
            if pins is None and instance.cell in blocks:
                block = blocks[instance.cell].module
                pins = {name for name, direction in block.ports.items() if direction == "output"}
            if pins is None:
                continue
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    continue
                if instance.cell in blocks:
                    names = blocks[instance.cell].module.port_bits(pin)
                else:
                    names = [pin]
                for name, bit in zip(names, bits):
                    self.driver[bit] = (instance, name)

    def through_buffers(self, net):
        """Driver of a net behind buffers and inverters, with the inversions passed."""
        inversions = 0
        while True:
            source = self.driver.get(net)
            if source is None:
                return None, net, inversions
            instance, pin = source
            if instance == "port":
                return source, net, inversions
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                if INVERTER.match(instance.cell):
                    inversions += 1
                net = pin_net(instance, "A")
                continue
            return source, net, inversions

    def clock_port(self, net, cache):
        """Clock port behind a net, through buffers, inverters and clock gates."""
        if net in cache:
            return cache[net]
        source, _, _ = self.through_buffers(net)
        if source is None:
            port = None
        elif source[0] == "port":
            port = source[1]
        elif CLOCK_GATE.match(source[0].cell):
            port = self.clock_port(pin_net(source[0], "CLK"), cache)
        else:
            port = f"{source[0].cell}/{source[1]}"
        cache[net] = port
        return port

    def enable_source(self, net):
        """Where a scan enable pin is driven from: the port, or the cell in the way."""
        source, _, inversions = self.through_buffers(net)
        if source is None:
            return f"undriven net {net}"
        if source[0] == "port" and source[1] == "scan_en" and inversions % 2 == 0:
            return None
        if source[0] == "port":
            return f"port {source[1]} through {inversions} inverters"
        return f"{source[0].cell} {source[0].name} pin {source[1]}"

    def trace(self, chain):
        """Elements of one chain from scan_in on, the inversions ahead of the first, and the break if any."""
        elements = []
        seen = set()
        net = f"scan_out[{chain}]"
        reached = net
        after = 0
        while True:
            source, net, inversions = self.through_buffers(net)
            after += inversions
            if source is None:
                what = f"undriven net {net}" if net else "open pin"
                return elements[::-1], after, f"{what} ahead of {reached}, {len(elements)} elements from the end"
            instance, pin = source
            if instance == "port":
                if pin != f"scan_in[{chain}]":
                    return elements[::-1], after, f"starts at port {pin}"
                return elements[::-1], after, None
            if instance.name in seen:
                return elements[::-1], after, f"loops back to {instance.name}"
            reached = instance.name
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                seen.add(instance.name)
                elements.append(("flop", instance, after))
                net = pin_net(instance, "SI")
            elif instance.cell in self.blocks and pin.startswith("scan_out["):
                index = int(pin[len("scan_out["):-1])
                seen.add(instance.name)
                elements.append(("block", (instance, index), after))
                bits = self.blocks[instance.cell].module.port_bits("scan_in")
                net = instance.pins["scan_in"][bits.index(f"scan_in[{index}]")]
            else:
                return elements[::-1], after, f"driven by {instance.cell} {instance.name} pin {pin}"
            after = 0


def read_report(path):
    """Chain lengths and clocks from the stitching report."""
    chains = {}
    if not path:
        return chains
    if not os.path.exists(path):
        raise SystemExit(f"no stitching report at {path}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def tails(level, elements):
    """Inversions from each flop's QN to the chain's end, in chain order."""
    result = []
    tail = 0
    for kind, item, after in reversed(elements):
        tail += after
        if kind == "flop":
            result.append(tail % 2)
            tail += 1
            continue
        instance, inner_index = item
        inner = level.blocks[instance.cell].chains[inner_index]
        result.extend((inner_tail + tail) % 2 for inner_tail in reversed(inner["tails"]))
        tail += inner["parity"]
    return result[::-1]


def analyse(level, report, count):
    """Chains of a level, flattened to flops, with every structural fault."""
    module = level.module
    faults = []
    chains = []
    on_chain = {}
    clock_cache = {}
    block_chains = {}
    for index in range(count):
        elements, head, broken = level.trace(index)
        flops = []
        clocks = set()
        chain_faults = [f"broken: {broken}"] if broken else []
        inversions = head
        for kind, item, after in elements:
            if kind == "flop":
                flops.append(item.name)
                on_chain.setdefault(item.name, []).append(index)
                clocks.add(level.clock_port(pin_net(item, "CLK"), clock_cache))
                inversions += 1 + after
                continue
            instance, inner_index = item
            block = level.blocks[instance.cell]
            inner = block.chains[inner_index]
            block_chains.setdefault((instance.name, inner_index), []).append(index)
            flops.extend(f"{instance.name}.{name}" for name in inner["flops"])
            inversions += inner["parity"] + after
            for clock in inner["clocks"]:
                if clock in block.module.ports:
                    clocks.add(level.clock_port(pin_net(instance, clock), clock_cache))
                else:
                    clocks.add(f"{instance.name}.{clock}")
            if inner["faults"]:
                chain_faults.append(f"passes {instance.name} chain {inner_index}, which is faulty")

        clock_names = sorted(str(clock) for clock in clocks)
        if len(clocks) > 1:
            chain_faults.append(f"mixes clocks {', '.join(clock_names)}")
        elif clocks and clock_names[0] not in clock_domains(module):
            chain_faults.append(f"clocked by {clock_names[0]}, which is no clock port")
        record = {"chain": index, "length": len(flops), "parity": inversions % 2, "clocks": clock_names}
        if index in report:
            clock, length = report[index]
            record["stitched"] = length
            if len(flops) < length:
                chain_faults.append(f"shorter than stitched ({len(flops)} flops, {length} stitched)")
            elif len(flops) > length:
                chain_faults.append(f"longer than stitched ({len(flops)} flops, {length} stitched)")
            if clocks and clock_names != [clock]:
                chain_faults.append(f"clocked by {', '.join(clock_names)}, stitched on {clock}")
        record["blocks"] = [[item[0].name, item[1]] for kind, item, after in elements if kind == "block"]
        record["faults"] = chain_faults
        record["flops"] = flops
        record["tails"] = tails(level, elements)
        chains.append(record)

    # Every scan flop on exactly one chain
    scan_flops = [instance for instance in module.instances.values() if SCAN_FLOP.match(instance.cell)]
    off_chain = [instance.name for instance in scan_flops if instance.name not in on_chain]
    twice = [name for name, indices in on_chain.items() if len(indices) > 1]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops on more than one chain, first {twice[0]}")

    # Each chain of a block used once, by one chain here
    for instance in module.instances.values():
        if instance.cell not in level.blocks:
            continue
        for sub_index in range(len(level.blocks[instance.cell].chains)):
            users = block_chains.get((instance.name, sub_index), [])
            if len(users) != 1:
                faults.append(f"{instance.name} chain {sub_index} is on {len(users)} chains here")

    # Only flops with an asynchronous reset may stay off the chains
    loose = [instance for instance in module.instances.values()
             if FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell) and not RESET_FLOP.match(instance.cell)]
    if loose:
        faults.append(f"{len(loose)} flops without scan and without an asynchronous reset, first "
                      f"{loose[0].cell} {loose[0].name}")

    # Scan enable of flops, clock gates and blocks straight from the port
    enables = []
    for instance in module.instances.values():
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            pin = "SE"
        elif instance.cell in level.blocks:
            pin = "scan_en"
        else:
            continue
        problem = level.enable_source(pin_net(instance, pin))
        if problem:
            enables.append(f"{instance.name} ({problem})")
    if enables:
        faults.append(f"{len(enables)} scan enable pins not driven from scan_en, first {enables[0]}")

    return chains, faults


def all_faults(name, chains, faults):
    """Faults of a level, one a line, each chain's with its number."""
    lines = [f"{name}: {fault}" for fault in faults]
    for record in chains:
        lines.extend(f"{name} chain {record['chain']}: {fault}" for fault in record["faults"])
    return lines


class Block:
    def __init__(self, module, chains, faults):
        self.module = module
        self.chains = chains
        self.faults = faults


def clock_domains(module):
    """Clock ports, clk first and then in the order of their numbers."""
    clocks = [port for port, direction in module.ports.items() if direction == "input" and port.endswith("clk")]
    return sorted(clocks, key=lambda port: (port != "clk", int(re.sub(r"\D", "", port) or 0), port))


def design_ports(module, instance="dut", scan=True):
    """Testbench connections of every port, by the design's naming."""
    domains = clock_domains(module)
    lines = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out"):
            value = port if scan else ("'0" if direction == "input" else "")
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "test_mode":
            value = "1'b1"
        elif direction == "output":
            value = ""
        elif port in domains:
            value = f"clocks[{domains.index(port)}]"
        elif port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{port}({value})")
    return f"{module.name} {instance} (\n" + ",\n".join(lines) + "\n);\n"


def spans(numbers):
    """Numbers as ranges, such as 0-3,12-43."""
    parts = []
    for number in sorted(numbers):
        if parts and parts[-1][1] == number - 1:
            parts[-1][1] = number
        else:
            parts.append([number, number])
    return ",".join(f"{first}-{last}" if last > first else str(first) for first, last in parts) or "none"


def write_level(out, module, chains, faults):
    os.makedirs(out, exist_ok=True)
    domains = clock_domains(module)
    lengths = ", ".join(str(record["length"]) for record in chains)
    parities = ", ".join(str(record["parity"]) for record in chains)
    names = ", ".join(f'"{name}"' for name in domains)
    with open(os.path.join(out, "chains.svh"), "w") as handle:
        handle.write("// Written by checks/scan/chains.py from the netlist\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(record['length'] for record in chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit PARITY [CHAINS] = '{{{parities}}};\n")
        handle.write(f"localparam int DOMAINS = {len(domains)};\n")
        handle.write(f"localparam string DOMAIN_NAME [DOMAINS] = '{{{names}}};\n")
    with open(os.path.join(out, "dut.svh"), "w") as handle:
        handle.write("// Written by checks/scan/chains.py from the netlist\n")
        handle.write(design_ports(module))
    with open(os.path.join(out, "order.txt"), "w") as handle:
        for record in chains:
            for position, (name, tail) in enumerate(zip(record["flops"], record["tails"])):
                handle.write(f"{record['chain']} {position} {tail} {name}\n")
    summary = [{key: value for key, value in record.items() if key not in ("flops", "tails")} for record in chains]
    with open(os.path.join(out, "trace.json"), "w") as handle:
        json.dump({"top": module.name, "domains": domains, "chains": summary, "faults": faults}, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top-report", help="stitching report of the top")
    parser.add_argument("--partition-report", help="stitching report of the partition")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for their output pins")
    parser.add_argument("--out", required=True, help="folder for the top's files; the partition's go in its partition/")
    arguments = parser.parse_args()

    outputs = netlist.cell_outputs(arguments.cells)
    modules = netlist.read([arguments.partition, arguments.top])
    partition = modules[PARTITION]
    top = next(module for name, module in modules.items() if name != PARTITION)

    part_report = read_report(arguments.partition_report)
    part_level = Level(partition, outputs, {})
    part_chains, part_faults = analyse(part_level, part_report, len(partition.port_bits("scan_in")))
    block = Block(partition, part_chains, part_faults)

    # Chains of partition k follow the top's own, eight to a copy
    top_report = read_report(arguments.top_report)
    own_chains = len(top_report)
    copies = sorted((name for name, item in top.instances.items() if item.cell == PARTITION),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    passes = {}
    for copy, name in enumerate(copies):
        clock_net = top.instances[name].pins["clk"][0]
        for index, (clock, length) in part_report.items():
            chain = own_chains + len(part_chains) * copy + index
            passes[chain] = (name, index)
            top_report[chain] = (clock_net, length)
    top_level = Level(top, outputs, {PARTITION: block})
    cache = {}
    for chain, (clock_net, length) in list(top_report.items()):
        if chain in passes:
            top_report[chain] = (top_level.clock_port(clock_net, cache), length)
    top_chains, top_faults = analyse(top_level, top_report, len(top.port_bits("scan_in")))
    for record in top_chains:
        expected = [list(passes[record["chain"]])] if record["chain"] in passes else []
        if record["blocks"] != expected:
            record["faults"].append(f"passes {record['blocks'] or 'no partition'}, expected {expected or 'none'}")

    part_lines = all_faults(PARTITION, part_chains, part_faults)
    top_lines = all_faults(top.name, top_chains, top_faults)
    write_level(os.path.join(arguments.out, "partition"), partition, part_chains, part_faults)
    write_level(arguments.out, top, top_chains, part_lines + top_faults)

    for module, chains, lines in ((partition, part_chains, part_lines), (top, top_chains, top_lines)):
        print(f"{module.name}: {len(chains)} chains, {sum(record['length'] for record in chains)} flops, "
              f"{len(lines)} faults")
        for domain in clock_domains(module):
            own = [record for record in chains if record["clocks"] == [domain]]
            print(f"  domain {domain}: {sum(record['length'] for record in own)} flops on chains "
                  f"{spans([record['chain'] for record in own])}")
        mixed = [record["chain"] for record in chains if len(record["clocks"]) != 1]
        if mixed:
            print(f"  no single domain: chains {spans(mixed)}")
        for line in lines:
            print(f"  FAULT {line}")
    return 1 if part_lines or top_lines else 0


if __name__ == "__main__":
    sys.exit(main())
