#!/usr/bin/env python3
"""Writes a top netlist with a late scan_en into one partition, two swapped chain links and one inverted gate."""

import argparse
import re
import sys


def statement_span(text, name):
    """Start and end of the instance statement of a cell with the given name."""
    match = re.search(rf"^\s*\S+\s+{re.escape(name)}\s+\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


# Swaps that invert the output for every input, so the damaged flop always
# captures the complement of the golden value
SWAPS = {"XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2", "XNOR2x1": "XOR2x1", "XNOR2x2": "XOR2x2",
         "INVx1": "BUFx2", "INVx2": "BUFx2", "BUFx2": "INVx1", "HB1xp67": "INVx1", "HB2xp67": "INVx1"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def swap_gate(text, names):
    """Changes the gate that alone drives the D pin of the first flop that has one; returns the text and what changed."""
    uses = {}
    drivers = {}
    statements = {}
    for match in STATEMENT.finditer(text):
        statements[match.group(2)] = match
        for pin, value in PIN.findall(match.group(3)):
            for net in re.split(r"[{},\s]+", value):
                if net:
                    uses[net] = uses.get(net, 0) + 1
                    if pin == "Y":
                        drivers[net] = match
    for name in names:
        flop = statements.get(name)
        data = dict(PIN.findall(flop.group(3))).get("D") if flop else None
        gate = drivers.get(data)
        if not gate or uses.get(data) != 2:
            continue
        cell = gate.group(1)
        base, _, flavour = cell.partition("_ASAP7_75t_")
        if base not in SWAPS:
            continue
        changed = f"{SWAPS[base]}_ASAP7_75t_{flavour}"
        text = text[:gate.start(1)] + changed + text[gate.end(1):]
        return text, f"{gate.group(2)} ({cell} to {changed}) ahead of {name}"
    raise SystemExit("no flop on the chain has a gate of its own that can be swapped")


OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fanout_flops(text, names, levels=16):
    """Flops whose D is reached from the outputs of the named flops through gates, up to a number of levels."""
    loads = {}
    outputs = {}
    cells = {}
    for match in STATEMENT.finditer(text):
        name = match.group(2)
        cells[name] = match.group(1)
        for pin, value in PIN.findall(match.group(3)):
            for net in re.split(r"[{},\s]+", value):
                if not net:
                    continue
                if pin in OUTPUTS:
                    outputs.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    found = set()
    nets = [net for name in names for net in outputs.get(name, [])]
    seen = set(nets)
    for _ in range(levels):
        following = []
        for net in nets:
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if cell.startswith(("SDF", "DFF")):
                    if pin == "D":
                        found.add(name)
                    continue
                if cell.startswith("ICG") or name.startswith("u_partition"):
                    continue
                for out in outputs.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        following.append(out)
        nets = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--order", required=True, help="chain order that the trace wrote for the top")
    parser.add_argument("--copy", type=int, default=2, help="partition copy whose scan_en is delayed")
    parser.add_argument("--chain", type=int, default=5, help="chain whose links are swapped")
    parser.add_argument("--positions", type=int, nargs=2, default=(100, 300), help="flops whose SI links swap")
    parser.add_argument("--gate-chain", type=int, default=11,
                        help="chain whose flop gets a gate of another function ahead of D; the last domain to capture")
    parser.add_argument("--chains-per-copy", type=int, default=8)
    parser.add_argument("--first-copy-chain", type=int, default=12)
    parser.add_argument("--out", required=True, help="damaged netlist")
    parser.add_argument("--expected", required=True, help="failures that the check must report")
    arguments = parser.parse_args()

    with open(arguments.top) as handle:
        text = handle.read()

    # Late scan_en into one partition copy
    copy = f"u_partition{arguments.copy}"
    start, end = statement_span(text, copy)
    instance = text[start:end]
    enable = re.search(r"\.scan_en\(\s*([^\s)]+)\s*\)", instance)
    late = (f" wire scan_en_late_n;\n wire scan_en_late;\n"
            f" DFFHQNx1_ASAP7_75t_R scan_en_delay (.CLK(clk),\n    .D({enable.group(1)}),\n    .QN(scan_en_late_n));\n"
            f" INVx1_ASAP7_75t_R scan_en_delay_inverter (.A(scan_en_late_n),\n    .Y(scan_en_late));\n")
    instance = instance[:enable.start()] + ".scan_en(scan_en_late)" + instance[enable.end():]
    text = text[:start] + "\n" + late + instance.lstrip("\n") + text[end:]

    # Two SI links of one chain swapped
    names = {}
    gate_flops = []
    with open(arguments.order) as handle:
        for line in handle:
            chain, position, _, name = line.split(maxsplit=3)
            if int(chain) == arguments.chain and int(position) in arguments.positions:
                names[int(position)] = name.strip()
            if int(chain) == arguments.gate_chain and not name.startswith("u_partition"):
                gate_flops.append(name.strip())
    if len(names) != 2 or any(name.startswith("u_partition") for name in names.values()):
        raise SystemExit(f"chain {arguments.chain} has no top-level flops at positions {arguments.positions}")
    links = {}
    for position, name in names.items():
        start, end = statement_span(text, name)
        links[position] = re.search(r"\.SI\(\s*([^\s)]+)\s*\)", text[start:end]).group(1)
    first, second = sorted(names)
    for position, other in ((first, second), (second, first)):
        start, end = statement_span(text, names[position])
        body = re.sub(r"\.SI\(\s*[^\s)]+\s*\)", f".SI({links[other]})", text[start:end])
        text = text[:start] + body + text[end:]

    # Flops that capture from the two swapped ones hold wrong values after
    # the capture pulse of their domain, whichever chain they are on.
    chain_of = {}
    with open(arguments.order) as handle:
        for line in handle:
            chain, _, _, name = line.split(maxsplit=3)
            chain_of[name.strip()] = int(chain)
    readers = sorted({chain_of[name] for name in fanout_flops(text, names.values()) if name in chain_of})

    # One gate of another function, which only the golden comparison sees
    text, gate = swap_gate(text, gate_flops)

    with open(arguments.out, "w") as handle:
        handle.write(text)

    copy_chains = range(arguments.first_copy_chain + arguments.chains_per_copy * arguments.copy,
                        arguments.first_copy_chain + arguments.chains_per_copy * (arguments.copy + 1))
    # The late copy's chains and the cut chain may also fail the flush,
    # depending on the start state, but no other chain may fail.
    with open(arguments.expected, "w") as handle:
        handle.write(f"required trace chain {arguments.chain}\n")
        handle.write("required trace design\n")
        handle.write(f"required value chain {arguments.gate_chain}\n")
        for chain in copy_chains:
            handle.write(f"required capture chain {chain}\n")
        for chain in [arguments.chain, *copy_chains]:
            for kind in ("trace", "flush", "capture", "value"):
                handle.write(f"allowed {kind} chain {chain}\n")
        for chain in readers:
            handle.write(f"allowed value chain {chain}\n")
    print(f"{copy} takes scan_en through scan_en_delay; chain {arguments.chain} swaps the links of "
          f"{names[first]} and {names[second]}, which chains {readers} capture from; "
          f"chain {arguments.gate_chain} has gate {gate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
