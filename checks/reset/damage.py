#!/usr/bin/env python3
"""Copy a netlist with the synchronous reset of one output's flop cut off.

The flop that drives the output (through buffers and inverters) keeps its
function, but the gates between the reset net and its D pin are duplicated
for it alone, with the reset inputs tied to their inactive values. Every
other flop keeps its reset.
"""

import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$\[\].]*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def is_sequential(cell):
    return cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fake"))


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and "_ASAP7_" in cell:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source_flop(self, net):
        """Walk back from a net through repeaters to the flop that drives it."""
        inverted = False
        while True:
            name = self.driver.get(net)
            if name is None:
                raise SystemExit("no cell drives %s" % net)
            cell, pins = self.cells[name]
            if is_sequential(cell):
                return name
            if not is_repeater(cell):
                raise SystemExit("%s is driven by %s %s, not by a flop through repeaters" % (net, cell, name))
            inverted ^= is_inverter(cell)
            net = pins["A"]

    def reset_tree(self, flop):
        """Nets of the reset flop's output tree, each with its value while the reset is released."""
        cell, pins = self.cells[flop]
        start = [(pins["QN"], 0)] if "QN" in pins else [(pins["Q"], 1)]
        tree = {}
        while start:
            net, inactive = start.pop()
            if net in tree:
                continue
            tree[net] = inactive
            for name, pin in self.loads.get(net, []):
                load_cell, load_pins = self.cells[name]
                if is_repeater(load_cell) and pin == "A":
                    start.append((load_pins["Y"], inactive ^ is_inverter(load_cell)))
        return tree

    def reset_cone(self, net, tree):
        """Combinational gates between the reset tree and a net, in fan-in order."""
        found = {}
        order = []

        def visit(net):
            name = self.driver.get(net)
            if name is None or net in tree:
                return False
            if name in found:
                return found[name]
            cell, pins = self.cells[name]
            if is_sequential(cell):
                found[name] = False
                return False
            found[name] = False
            reached = False
            for pin, input_net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if input_net in tree:
                    reached = True
                elif visit(input_net):
                    reached = True
            found[name] = reached
            if reached:
                order.append(name)
            return reached

        visit(net)
        return order


def unique(netlist, prefix):
    names = [name for name in netlist.cells if name.lstrip("\\").startswith(prefix)]
    if len(names) != 1:
        raise SystemExit("%s matches %d instances" % (prefix, len(names)))
    return names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("damaged", type=Path)
    parser.add_argument("--output", required=True, help="output port whose flop loses its reset")
    parser.add_argument("--flop", help="instance name prefix of a flop behind the output to cut instead")
    parser.add_argument("--reset", required=True, help="instance name prefix of the reset's source flop")
    args = parser.parse_args()

    netlist = Netlist(args.netlist.read_text())
    if args.flop:
        flop = unique(netlist, args.flop)
    else:
        flop = netlist.source_flop(args.output)
    source = unique(netlist, args.reset)
    tree = netlist.reset_tree(source)
    flop_cell, flop_pins = netlist.cells[flop]
    cone = netlist.reset_cone(flop_pins["D"], tree)
    if not cone:
        raise SystemExit("the D pin of %s does not depend on %s" % (flop, source))

    # Copies of the cone for this flop alone, reset inputs tied off
    renamed = {}
    added = []
    tied = []
    for number, name in enumerate(cone):
        cell, pins = netlist.cells[name]
        output = next(pin for pin in pins if pin in OUTPUT_PINS)
        renamed[pins[output]] = "reset_cut_net_%d" % number
        connections = []
        for pin, net in pins.items():
            if pin == output:
                connections.append(".%s(%s)" % (pin, renamed[net]))
            elif net in tree:
                connections.append(".%s(1'b%d)" % (pin, tree[net]))
                tied.append("%s.%s (%s) tied to %d" % (name, pin, net, tree[net]))
            else:
                connections.append(".%s(%s)" % (pin, renamed.get(net, net)))
        added.append(" wire reset_cut_net_%d;\n %s reset_cut_%d (%s);\n" % (number, cell, number, ", ".join(connections)))

    start, end = netlist.spans[flop]
    body = netlist.text[start:end]
    new_body, count = re.subn(r"\.D\(\s*%s\s*\)" % re.escape(flop_pins["D"]), ".D(%s)" % renamed[flop_pins["D"]], body)
    if count != 1:
        raise SystemExit("cannot reconnect the D pin of %s" % flop)
    text = netlist.text[:start] + new_body + netlist.text[end:]
    last = text.rindex("endmodule")
    text = text[:last] + "".join(added) + text[last:]
    args.damaged.write_text(text)

    print("output %s: flop %s, reset from %s" % (args.output, flop.lstrip("\\"), source.lstrip("\\")))
    print("%d gates copied for it alone, %d reset inputs tied off:" % (len(cone), len(tied)))
    for line in tied:
        print("  " + line.lstrip("\\"))


if __name__ == "__main__":
    main()
