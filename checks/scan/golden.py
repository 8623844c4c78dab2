#!/usr/bin/env python3
"""Writes the pre-scan netlists as the golden design of the scan simulation, stitched in the routed chains' order."""

import argparse
import json
import os
import re
import sys

import netlist
from chains import PARTITION, design_ports

SUFFIX = "_golden"
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
FLOP = re.compile(r"^(\s*)(DFFHQNx\d+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+ |[\w$]+)\s*\((.*?)\);", re.M | re.S)


def key(name):
    """Flop name without the escapes, as both netlists spell it."""
    return name.replace("\\", "").strip()


def instances(text, cells):
    """Instance names of the given cells, with their cell. An escaped name keeps the space that ends it."""
    pattern = rf"^\s*({'|'.join(map(re.escape, cells))})\s+(\\\S+ |[\w$]+)"
    return {match.group(2): match.group(1) for match in re.finditer(pattern, text, re.M)}


def ports_of(text, name):
    """Ports of the first module in a netlist, in declaration order."""
    module = netlist.Module(name)
    for direction, msb, lsb, port in PORT.findall(text):
        module.ports[port] = direction
        if msb:
            module.widths[port] = (int(msb), int(lsb))
    return module


def state_registers(paths):
    """Registers of each macro model, which the golden copy takes over before capture."""
    registers = {}
    for path in paths:
        with open(path) as handle:
            text = netlist.strip_comments(handle.read())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            registers[body.group(1)] = re.findall(r"\breg\b\s*(?:\[[^\]]*\]\s*)?(\w+)", body.group(2))
    return registers


def read_level(folder):
    """Chains of a traced level: parity, clock, blocks and the flops with their inversions to scan_out."""
    with open(os.path.join(folder, "trace.json")) as handle:
        trace = json.load(handle)
    chains = {record["chain"]: dict(record, flops=[]) for record in trace["chains"]}
    with open(os.path.join(folder, "order.txt")) as handle:
        for line in handle:
            chain, _, tail, name = line.split(maxsplit=3)
            chains[int(chain)]["flops"].append((name.strip(), int(tail)))
    return [chains[index] for index in sorted(chains)]


class Stitch:
    """Scan links added to one golden module, in the routed chains' order and parity."""

    def __init__(self, text):
        self.flops = {}
        for match in FLOP.finditer(text):
            output = re.search(r"\.QN\(([^()]*)\)", match.group(4))
            net = output.group(1).strip() if output else ""
            self.flops[key(match.group(3))] = (net + " " if net.startswith("\\") else net) or None
        self.links = []
        self.scan_in = {}
        self.holds = []
        self.mapped = 0
        self.unmapped = []
        self.blocks = {}

    def link(self, source, invert):
        self.links.append(f"{'~' if invert else ''}{source}")
        return f"golden_link[{len(self.links) - 1}]"

    def flop(self, name, net, parity, wanted, clock):
        """Links one flop whose QN must have the parity wanted; returns its QN net."""
        scan_in = self.link(net, parity != (wanted ^ 1))
        flop = key(name)
        if flop in self.flops:
            self.mapped += 1
            self.scan_in[flop] = scan_in
            if self.flops[flop] is None:
                self.flops[flop] = f"golden_open[{len(self.holds)}]"
                self.holds.append((None, self.flops[flop], clock))
            return self.flops[flop]
        # Stands in for a routed flop with no golden twin, so that the chain
        # keeps its length; its bit is never compared.
        self.unmapped.append(name)
        hold = f"golden_hold[{len(self.holds)}]"
        self.holds.append((scan_in, hold, clock))
        return hold

    def chain(self, record, start, blocks=None):
        """Links of one chain from start; returns the net that feeds scan_out."""
        net = start
        parity = 0
        flops = record["flops"]
        position = 0
        runs = list(record.get("blocks", []))
        while position < len(flops):
            name, tail = flops[position]
            copy = name.split(".", 1)[0]
            if blocks and runs and copy == runs[0][0]:
                copy, index = runs.pop(0)
                inner = blocks[copy]["chains"][index]
                first_tail = inner["flops"][0][1]
                wanted = record["parity"] ^ tail ^ inner["parity"] ^ first_tail
                block = blocks[copy]["number"]
                self.blocks.setdefault(block, {})[index] = self.link(net, parity != wanted)
                net = f"golden_block{block}_so[{index}]"
                parity = wanted ^ inner["parity"]
                position += len(inner["flops"])
                continue
            net = self.flop(name, net, parity, record["parity"] ^ tail, (record["clocks"] or ["clk"])[0])
            parity = record["parity"] ^ tail
            position += 1
        return net, parity != record["parity"]

    def text(self, text, module, chains, copies):
        """Module text with the golden ports, the flops' scan inputs and the links."""
        count = len(chains)

        def flop(match):
            flop_key = key(match.group(3))
            if flop_key not in self.scan_in:
                return match.group(0)
            body = match.group(4)
            if self.flops[flop_key].startswith("golden_open"):
                body = re.sub(r"\.QN\([^()]*\)", f".QN({self.flops[flop_key]})", body)
            return f"{match.group(1)}golden_flop {match.group(3)} (.SI({self.scan_in[flop_key]}),{body});"

        text = FLOP.sub(flop, text)
        for copy, block in copies.items():
            text = re.sub(rf"^(\s*\w+\s+{re.escape(copy)}\s*\()",
                          rf"\g<1>.golden_si(golden_block{block['number']}_si), "
                          rf".golden_so(golden_block{block['number']}_so),", text, count=1, flags=re.M)

        lines = [f"  input [{count - 1}:0] golden_si;", f"  output [{count - 1}:0] golden_so;"]
        lines.append(f"  wire [{max(len(self.links), 1) - 1}:0] golden_link;")
        if self.holds:
            lines.append(f"  wire [{len(self.holds) - 1}:0] golden_hold;")
            lines.append(f"  wire [{len(self.holds) - 1}:0] golden_open;")
        for block in copies.values():
            width = len(block["chains"])
            lines.append(f"  wire [{width - 1}:0] golden_block{block['number']}_si;")
            lines.append(f"  wire [{width - 1}:0] golden_block{block['number']}_so;")
        for number, (scan_in, output, clock) in enumerate(self.holds):
            if scan_in:
                lines.append(f"  golden_flop golden_hold_{number} (.SI({scan_in}), .D({output}), .CLK({clock}), .QN({output}));")
        for index, source in enumerate(self.links):
            lines.append(f"  assign golden_link[{index}] = {source};")
        for block in copies.values():
            for index in range(len(block["chains"])):
                source = self.blocks.get(block["number"], {}).get(index, "1'b0")
                lines.append(f"  assign golden_block{block['number']}_si[{index}] = {source};")
        lines.extend(f"  assign golden_so[{index}] = {source};" for index, source in enumerate(chains))

        header = re.search(rf"^\s*module\s+{module}\s*\((.*?)\);", text, re.M | re.S)
        text = (text[:header.start()] + f"module {module}{SUFFIX}(golden_si, golden_so, {header.group(1)});\n"
                + "\n".join(lines) + "\n" + text[header.end():])
        return text


def stitch_level(text, module, chains, copies=None):
    stitch = Stitch(text)
    ends = []
    for record in chains:
        net, invert = stitch.chain(record, f"golden_si[{record['chain']}]", copies)
        ends.append(f"{'~' if invert else ''}{net}")
    unchained = sorted(flop for flop in stitch.flops if flop not in stitch.scan_in)
    return stitch.text(text, module, ends, copies or {}), stitch, unchained


def write_level(out, golden_text, ports, summary, dut_macros, golden_macros, registers):
    """Golden netlist, its instance and macro copy for the bench, and the pairing summary."""
    with open(os.path.join(out, "golden.v"), "w") as handle:
        handle.write("// Written by checks/scan/golden.py from the pre-scan netlists\n")
        handle.write(golden_text)

    faults = []
    copies = []
    for path, cell in sorted(dut_macros.items()):
        if golden_macros.get(path) != cell:
            faults.append(f"macro {path.strip()} ({cell}) has no match in the golden netlist")
        elif not registers.get(cell):
            faults.append(f"macro {path.strip()}: no registers in the model of {cell}")
        else:
            copies.extend(f"    golden.{path}.{register} = dut.{path}.{register};" for register in registers[cell])
    faults.extend(f"macro {path.strip()} of the golden netlist has no match in the routed one"
                  for path in sorted(set(golden_macros) - set(dut_macros)))

    instance = design_ports(ports, "golden", scan=False)
    instance = instance.replace(" (\n", " (\n    .golden_si(scan_in),\n    .golden_so(golden_out),\n", 1)
    with open(os.path.join(out, "golden.svh"), "w") as handle:
        handle.write("// Written by checks/scan/golden.py from the pre-scan netlists\n")
        handle.write(instance)
        handle.write("\ntask automatic copy_macros();\n" + "".join(line + "\n" for line in copies) + "endtask\n")

    summary.update(golden=ports.name, macros=len(dut_macros), faults=faults)
    with open(os.path.join(out, "golden.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="routed top netlist")
    parser.add_argument("--partition", required=True, help="routed partition netlist")
    parser.add_argument("--golden-top", required=True, help="pre-scan top netlist")
    parser.add_argument("--golden-partition", required=True, help="pre-scan partition netlist")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="the trace's folder: the top's files, the partition's in partition/")
    arguments = parser.parse_args()

    texts = {}
    for name in ("top", "partition", "golden_top", "golden_partition"):
        with open(getattr(arguments, name)) as handle:
            texts[name] = netlist.strip_comments(handle.read())
    registers = state_registers(arguments.models)
    part_chains = read_level(os.path.join(arguments.out, "partition"))
    top_chains = read_level(arguments.out)

    # Partition, shared by both levels
    part_module = re.search(r"^\s*module\s+(\w+)", texts["golden_partition"], re.M).group(1)
    part_text, part_stitch, part_unchained = stitch_level(texts["golden_partition"], part_module, part_chains)

    # Top, with the partition copies as blocks
    top_module = re.search(r"^\s*module\s+(\w+)", texts["golden_top"], re.M).group(1)
    copies = {name.strip(): {"number": number, "chains": part_chains}
              for number, name in enumerate(sorted(instances(texts["golden_top"], [part_module])))}
    top_text = re.sub(rf"^(\s*){part_module}(\s+\S+\s*\()", rf"\g<1>{part_module}{SUFFIX}\g<2>",
                      texts["golden_top"], flags=re.M)
    top_text, top_stitch, top_unchained = stitch_level(top_text, top_module, top_chains, copies)

    # Macros by path below the level
    macros = list(registers)
    dut_part = instances(texts["partition"], macros)
    golden_part = instances(texts["golden_partition"], macros)
    dut_top = {f"{copy.strip()}.{name}": cell for copy in instances(texts["top"], [PARTITION]) for name, cell in dut_part.items()}
    golden_top = {f"{copy}.{name}": cell for copy in copies for name, cell in golden_part.items()}

    part_summary = {"mapped": part_stitch.mapped, "unmapped": part_stitch.unmapped, "unchained": part_unchained}
    top_summary = {"mapped": top_stitch.mapped + len(copies) * part_stitch.mapped,
                   "unmapped": top_stitch.unmapped + [f"{copy}.{name}" for copy in copies for name in part_stitch.unmapped],
                   "unchained": top_unchained + [f"{copy}.{name}" for copy in copies for name in part_unchained]}
    levels = (
        (os.path.join(arguments.out, "partition"), part_text, part_module, texts["golden_partition"], part_summary,
         dut_part, golden_part),
        (arguments.out, top_text + "\n" + part_text, top_module, texts["golden_top"], top_summary, dut_top, golden_top),
    )
    failed = False
    for out, text, module, port_text, summary, dut_macros, golden_macros in levels:
        write_level(out, text, ports_of(port_text, module + SUFFIX), summary, dut_macros, golden_macros, registers)
        print(f"{module}: {summary['mapped']} chain flops mapped by name, {len(summary['unmapped'])} unmapped, "
              f"{len(summary['unchained'])} golden flops on no chain, {summary['macros']} macros copied, "
              f"{len(summary['faults'])} faults")
        for name in summary["unmapped"][:20]:
            print(f"  unmapped {name}")
        for fault in summary["faults"]:
            print(f"  FAULT {fault}")
        failed |= bool(summary["faults"] or summary["unmapped"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
