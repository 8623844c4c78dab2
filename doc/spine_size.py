#!/usr/bin/env python3
"""Cells of the spine by unit, after synthesis and after routing"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = (
    ("pixel FIFOs", r"g_port\[\d\]\.u_fifo\."),
    ("boundary register stages", r"g_port\[\d\]\.(u_pin_|g_north\.u_mid_)|g_partition\[\d\]\."),
    ("receive FIFOs", r"u_writer\d\.g_partition\[\d\]\.u_fifo\."),
    ("contexts", r"u_writer\d\.g_partition\[\d\]\.u_address\.g_context\[\d\]\."),
    ("address units", r"u_writer\d\.g_partition\[\d\]\.u_address\."),
    ("header collectors", r"u_writer\d\.g_partition\[\d\]\.g_port\[\d\]\.u_collector\."),
    ("AXI managers", r"u_writer\d\.u_manager\."),
    ("frame trackers", r"u_writer\d\.u_tracker\."),
    ("command unit", r"u_command\."),
    ("reset control", r"u_reset_control\."),
)
REST = "top-level glue and shared logic"
CLOCK_TREE = "clock trees"
ROWS = [name for name, _ in UNITS] + [REST, CLOCK_TREE]
UNIT_PATTERNS = [(index, re.compile(pattern)) for index, (_, pattern) in enumerate(UNITS)]

# Cells that the layout adds, by the prefix of their names
ADDED_KINDS = (
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|load_slew|max_length|max_cap|split|wire)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("clock tree buffers", r"clkbuf_"),
    ("restructured logic", r"remap\d+$"),
)

PARTITION = "twe_partition"
FILL_TAP = re.compile(r"(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"(DFF|SDF)")
CLOCK_GATE = re.compile(r"ICG")
TIE = re.compile(r"TIE(HI|LO)")
BUFFER_OR_INVERTER = re.compile(r"(BUF|INV|HB\d)")
CLOCK_PINS = {"CLK"}
CLOCK_OUTPUTS = {"GCLK"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<mark>[(){}.,;])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        raise NetlistError("no cell found in the LEF files")
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = set()
        with open(path) as source:
            text = source.read()
        self.parse(list(tokens(text, path)))
        if not self.instances:
            raise NetlistError(f"{path}: no instance")

    def parse(self, stream):
        position = 0
        modules = 0
        ended = 0

        def peek():
            if position >= len(stream):
                raise NetlistError(f"{self.path}: ends inside a statement")
            return stream[position]

        def expect(kind=None, value=None):
            nonlocal position
            if position >= len(stream):
                raise NetlistError(f"{self.path}: ends inside a statement")
            token = stream[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                raise NetlistError(f"{self.path}: expected {value or kind}, found '{token[1]}'")
            position += 1
            return token[1]

        def net():
            nonlocal position
            kind, value = peek()
            if kind == "constant":
                position += 1
                return []
            if kind == "mark" and value == "{":
                position += 1
                nets = []
                while True:
                    nets += net()
                    if expect("mark") == "}":
                        return nets
            if kind == "mark" and value == ")":
                return []
            name = expect()
            if kind not in ("name", "escaped"):
                raise NetlistError(f"{self.path}: expected a net, found '{name}'")
            if peek()[0] == "select":
                name += re.sub(r"\s", "", expect("select"))
            return [name]

        while position < len(stream):
            kind, word = stream[position]
            if word == "module":
                modules += 1
                while expect() != ";":
                    pass
            elif word == "endmodule":
                ended += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                names = []
                while True:
                    token_kind, value = peek()
                    position += 1
                    if value == ";":
                        break
                    if token_kind in ("name", "escaped"):
                        names.append(value)
                if word == "input":
                    self.inputs.update(names)
            elif kind in ("name", "escaped"):
                master = expect()
                name = expect()
                if name.startswith("\\"):
                    name = name[1:]
                expect("mark", "(")
                pins = {}
                while peek()[1] != ")":
                    expect("mark", ".")
                    pin = expect("name")
                    expect("mark", "(")
                    pins[pin] = net()
                    expect("mark", ")")
                    if peek()[1] == ",":
                        position += 1
                expect("mark", ")")
                expect("mark", ";")
                if name in self.instances:
                    raise NetlistError(f"{self.path}: instance {name} twice")
                self.instances[name] = (master, pins)
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}'")
        if modules != 1 or ended != 1:
            raise NetlistError(f"{self.path}: {modules} modules and {ended} ends, expected one flat module")


def unit_of(name):
    for index, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return index
    return None


def added_kind(name, master):
    for kind, pattern in ADDED_KINDS:
        if re.match(pattern, name):
            return kind
    return "tie cells" if TIE.match(master) else "other new cells"


def single(mask):
    return mask and not mask & (mask - 1)


def attribute(netlist, directions):
    """Row of every spine cell, and the figures behind it"""
    cells = {}
    drivers = {}
    readers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if master == PARTITION or FILL_TAP.match(master):
            continue
        if master not in directions:
            raise NetlistError(f"{netlist.path}: {name} is a {master}, which no LEF holds")
        cells[name] = master
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"{netlist.path}: {master} has no pin {pin}")
            for net in nets:
                if direction == "OUTPUT":
                    if net in drivers:
                        raise NetlistError(f"{netlist.path}: net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    readers[net].append((name, pin))

    kinds = {}
    for name, master in cells.items():
        if FLOP.match(master):
            kinds[name] = "flop"
        elif CLOCK_GATE.match(master):
            kinds[name] = "clock gate"
        else:
            kinds[name] = "logic"

    # Clock trees: buffers and inverters between the clock pins and the
    # clock pins of flops and gates
    clock_cells = set()
    pending = [net for net in netlist.inputs if re.fullmatch(r"(pix\d_)?clk", net)]
    for name, master in cells.items():
        if kinds[name] == "clock gate":
            pending += [net for pin, nets in netlist.instances[name][1].items() if pin in CLOCK_OUTPUTS for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for reader, pin in readers.get(net, []):
            if kinds[reader] != "logic" or not BUFFER_OR_INVERTER.match(cells[reader]):
                continue
            clock_cells.add(reader)
            pending += [net for pin, nets in netlist.instances[reader][1].items()
                        if directions[cells[reader]][pin] == "OUTPUT" for net in nets]
    for name in clock_cells:
        kinds[name] = "clock tree"

    named = {name: unit_of(name) for name, kind in kinds.items() if kind in ("flop", "clock gate")}
    unnamed = [name for name, unit in named.items() if unit is None]
    if unnamed:
        raise NetlistError(f"{netlist.path}: {len(unnamed)} flops or gates in no unit, such as {unnamed[0]}")

    # Data edges between logic cells, and the units that each one reads
    # from and writes to directly
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    source_units = defaultdict(int)
    sink_units = defaultdict(int)
    for net, (driver, pin) in drivers.items():
        if pin in CLOCK_OUTPUTS or kinds[driver] == "clock tree":
            continue
        for reader, reader_pin in readers.get(net, []):
            if reader_pin in CLOCK_PINS or kinds[reader] == "clock tree":
                continue
            if kinds[driver] == "logic" and kinds[reader] == "logic":
                fanout[driver].add(reader)
                fanin[reader].add(driver)
            elif kinds[driver] == "logic":
                sink_units[driver] |= 1 << named[reader]
            elif kinds[reader] == "logic":
                source_units[reader] |= 1 << named[driver]

    order = []
    waiting = {name: len(fanin[name]) for name in logic}
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for reader in fanout[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(logic):
        raise NetlistError(f"{netlist.path}: {len(logic) - len(order)} logic cells on combinational loops")
    for name in order:
        for reader in fanout[name]:
            source_units[reader] |= source_units[name]
    for name in reversed(order):
        for reader in fanout[name]:
            sink_units[name] |= sink_units[reader]

    # Names of logic cells carry no hierarchy. A logic cell goes to the one
    # unit that it both reads from and feeds, else to the one unit it reads
    # from, else to the one it feeds; what is left serves several units.
    rows = {}
    rules = Counter()
    for name, kind in kinds.items():
        if kind == "clock tree":
            rows[name] = CLOCK_TREE
            continue
        if kind != "logic":
            rows[name] = UNITS[named[name]][0]
            continue
        sources = source_units[name]
        sinks = sink_units[name]
        for rule, mask in (("between", sources & sinks), ("source", sources), ("sink", sinks)):
            if single(mask):
                rows[name] = UNITS[mask.bit_length() - 1][0]
                rules[rule] += 1
                break
        else:
            rows[name] = REST
            rules["rest"] += 1
    return cells, kinds, rows, rules


def def_cell_count(path):
    """Standard cells of a DEF, fill, taps and partitions left out"""
    count = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master != PARTITION and not FILL_TAP.match(master):
                    count += 1
    if not inside:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return count


def report_cell_count(path):
    """Cells of the synthesis report, the partitions left out"""
    cells = partitions = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[2] == "cells" and cells is None:
                cells = int(words[0])
            elif len(words) == 3 and words[2] == PARTITION:
                partitions = int(words[0])
    if cells is None or partitions is None:
        raise NetlistError(f"{path}: no cell total or no partition line")
    return cells - partitions


def table(synthesis, routed):
    synth_cells, synth_kinds, synth_rows, _ = synthesis
    final_cells, final_kinds, final_rows, _ = routed

    figures = defaultdict(Counter)
    for name, row in synth_rows.items():
        figures[row]["synth flops" if synth_kinds[name] == "flop" else "synth logic"] += 1
    for name, row in final_rows.items():
        if final_kinds[name] == "flop":
            figures[row]["final flops"] += 1
        elif name in synth_cells:
            figures[row]["final logic"] += 1
        else:
            figures[row]["final added"] += 1

    headings = ("unit", "flops", "logic", "total", "flops", "logic", "added", "total")
    lines = []
    totals = Counter()
    for row in ROWS:
        counts = figures[row]
        values = (counts["synth flops"], counts["synth logic"], counts["synth flops"] + counts["synth logic"],
                  counts["final flops"], counts["final logic"], counts["final added"],
                  counts["final flops"] + counts["final logic"] + counts["final added"])
        totals.update(dict(enumerate(values)))
        lines.append([row] + [f"{value:,}" for value in values])
    lines.append(["spine in all"] + [f"{totals[index]:,}" for index in range(7)])

    # Simple table with the columns of each stage under one heading
    widths = [max(len(headings[column]), *(len(line[column]) for line in lines)) for column in range(8)]
    synthesis_width = sum(widths[1:4]) + 4
    routed_width = sum(widths[4:8]) + 6

    def format_line(values):
        cells = [values[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    output = [
        rule,
        "  ".join(["stage".ljust(widths[0]), "synthesis".ljust(synthesis_width), "after routing"]),
        "  ".join(["-" * widths[0], "-" * synthesis_width, "-" * routed_width]),
        format_line(headings),
        rule,
    ]
    output += [format_line(line) for line in lines]
    output.append(rule)
    return output, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="build folder of twe_top (1_synth.v, 9_final.v, 9_final.def, synth_cells.txt)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        lefs = [os.path.join(args.lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
        directions = read_lef_directions(lefs)

        synth_netlist = Netlist(os.path.join(args.top, "1_synth.v"))
        final_netlist = Netlist(os.path.join(args.top, "9_final.v"))
        synthesis = attribute(synth_netlist, directions)
        routed = attribute(final_netlist, directions)
        lines, totals = table(synthesis, routed)

        # Totals against the synthesis report and the routed DEF
        reported = report_cell_count(os.path.join(args.top, "synth_cells.txt"))
        placed = def_cell_count(os.path.join(args.top, "9_final.def"))
        if totals[2] != reported:
            raise NetlistError(f"synthesis: {totals[2]} cells counted, the report has {reported}")
        if totals[6] != placed:
            raise NetlistError(f"after routing: {totals[6]} cells counted, the DEF has {placed}")
    except (OSError, NetlistError) as error:
        print(f"spine_size: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))

    # Cells that the layout added and removed
    added = Counter(added_kind(name, master) for name, master in routed[0].items() if name not in synthesis[0])
    removed = sum(1 for name in synthesis[0] if name not in routed[0])
    kinds = [kind for kind, _ in ADDED_KINDS] + ["tie cells"] + (["other new cells"] if added["other new cells"] else [])
    changes = [(kind, f"{added[kind]:,}") for kind in kinds]
    changes.append(("synthesized cells removed", f"-{removed:,}"))
    width = max(len(kind) for kind, _ in changes)
    count_width = max(len("cells"), *(len(count) for _, count in changes))
    rule = f"{'=' * width}  {'=' * count_width}"
    print()
    print(rule)
    print(f"{'change by the layout'.ljust(width)}  {'cells'.rjust(count_width)}")
    print(rule)
    for kind, count in changes:
        print(f"{kind.ljust(width)}  {count.rjust(count_width)}")
    print(rule)
    print()

    holds = Counter(routed[2][name] for name, master in routed[0].items()
                    if name not in synthesis[0] and added_kind(name, master) == "hold buffers")
    print("hold buffers by unit: " + ", ".join(f"{row} {count:,}" for row, count in holds.most_common()))
    for label, (cells, kinds, rows, rules) in (("synthesis", synthesis), ("after routing", routed)):
        flops = sum(1 for kind in kinds.values() if kind == "flop")
        gates = sum(1 for kind in kinds.values() if kind == "clock gate")
        ties = sum(1 for master in cells.values() if TIE.match(master))
        print(f"{label}: {len(cells):,} cells, {flops:,} flops, {gates} clock gates, {ties} ties; "
              f"logic placed by the units it lies between {rules['between']:,}, by its sources "
              f"{rules['source']:,}, by its sinks {rules['sink']:,}, left to the rest {rules['rest']:,}")
    print(f"checked: synthesis total equals the report ({totals[2]:,}), "
          f"routed total equals the DEF ({totals[6]:,})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
