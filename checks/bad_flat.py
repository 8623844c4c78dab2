"""Damaged copy of the routed levels, which the flat checks must fail."""

import argparse
import os
import re
import sys


def name_map(lines):
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
    return names


def read_nets(path):
    with open(path) as spef:
        lines = spef.read().splitlines()
    return lines, name_map(lines)


def net_blocks(lines):
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = index
        elif line == "*END" and start is not None:
            yield start, index
            start = None


def write_lines(path, lines):
    with open(path, "w") as spef:
        spef.write("\n".join(lines))
        spef.write("\n")


def load_port(lines, names, port, capacitance):
    port_tokens = {port} | {index for index, name in names.items() if name == port}
    for start, end in net_blocks(lines):
        block = lines[start:end]
        if not any(line.split()[:2] in (["*P", token] for token in port_tokens) for line in block):
            continue
        section = None
        for offset, line in enumerate(block):
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                break
            fields = line.split()
            if section == "cap" and len(fields) == 3 and fields[1] in port_tokens:
                fields[2] = "%g" % (float(fields[2]) + capacitance)
                lines[start + offset] = " ".join(fields)
                header = lines[start].split()
                header[2] = "%g" % (float(header[2]) + capacitance)
                lines[start] = " ".join(header)
                return names.get(header[1], header[1])
    sys.exit(f"no net with a capacitance at port {port}")


# Every other leaf net of the clock tree gets slow wires, which spreads the
# arrivals inside the partition.
def slow_clock_leaves(lines, names, scale):
    leaves = 0
    damaged = 0
    for start, end in net_blocks(lines):
        net = lines[start].split()[1]
        if not names.get(net, net).startswith("clknet_leaf_"):
            continue
        leaves += 1
        if leaves % 2:
            continue
        damaged += 1
        section = None
        for index in range(start, end):
            line = lines[index]
            if line.startswith("*RES"):
                section = "res"
                continue
            fields = line.split()
            if section == "res" and len(fields) == 4:
                fields[3] = "%g" % (float(fields[3]) * scale)
                lines[index] = " ".join(fields)
    if not damaged:
        sys.exit("no clock tree leaf nets (clknet_leaf_*) in the partition's SPEF")
    return damaged, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", default="u_partition2")
    parser.add_argument("--port", default="cmd_ready")
    parser.add_argument("--capacitance", type=float, default=1.0, help="pF added at the port")
    parser.add_argument("--scale", type=float, default=50.0, help="factor on the leaf clock wires' resistance")
    options = parser.parse_args()

    top_out = os.path.join(options.out, "twe_top")
    partition_out = os.path.join(options.out, "twe_partition")
    os.makedirs(top_out, exist_ok=True)
    os.makedirs(partition_out, exist_ok=True)
    for source, target, names in ((options.top, top_out, ("9_final.v", "9_final.def")),
                                  (options.partition, partition_out, ("9_final.v", "9_final.def", "9_final.spef"))):
        for name in names:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    lines, names = read_nets(os.path.join(options.top, "9_final.spef"))
    net = load_port(lines, names, options.port, options.capacitance)
    write_lines(os.path.join(top_out, "9_final.spef"), lines)

    lines, names = read_nets(os.path.join(options.partition, "9_final.spef"))
    damaged, leaves = slow_clock_leaves(lines, names, options.scale)
    write_lines(os.path.join(options.out, options.instance + ".spef"), lines)

    with open(os.path.join(options.out, "timing.expected"), "w") as expected:
        expected.write(f"ps at {options.port}, \n")
    with open(os.path.join(options.out, "clock.expected"), "w") as expected:
        expected.write(f"FAIL skew func SS: clk {options.instance} \n")
    print(f"top: {options.capacitance} pF added on net {net} at port {options.port}")
    print(f"{options.instance}: resistance times {options.scale:g} on {damaged} of {leaves} leaf clock nets")


if __name__ == "__main__":
    main()
