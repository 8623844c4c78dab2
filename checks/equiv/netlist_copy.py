#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check, optionally with one gate changed."""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LEADING_COMMENTS = re.compile(r"(\s*(?:/\*.*?\*/\s*|//[^\n]*\n\s*)*)(.*)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-cells", action="append", default=[], metavar="PATTERN",
                        help="cells to leave out, such as fillers and taps (glob)")
    parser.add_argument("--internal", action="append", default=[], metavar="PORT",
                        help="output port that becomes an internal wire")
    parser.add_argument("--swap", metavar="FROM:TO",
                        help="replace one cell whose name starts with FROM by the same cell named with TO")
    parser.add_argument("--before-flop", default="*", metavar="PATTERN",
                        help="the swapped gate drives the D pin of a flop whose name matches (glob)")
    return parser.parse_args()


def instance_of(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in KEYWORDS:
        return None
    cell, name, body = match.groups()
    return cell, name, dict(PIN.findall(body))


def header_without(statement, ports):
    head, _, rest = statement.partition("(")
    names = [name.strip() for name in rest.rsplit(")", 1)[0].split(",")]
    kept = [name for name in names if name not in ports]
    return head + "(" + ",\n    ".join(kept) + ");"


def declaration_as_wire(statement, ports):
    match = re.match(r"output\b.*?(\w+)\s*;\s*$", statement, re.S)
    if not match or match.group(1) not in ports:
        return statement
    return "wire" + statement[len("output"):]


def choose_swap(statements, prefix, flop_pattern):
    flop_of_net = {}
    for statement in statements:
        instance = instance_of(statement)
        if instance and instance[0].startswith(("SDF", "DFF")):
            cell, name, pins = instance
            if "D" in pins:
                flop_of_net[pins["D"]] = name

    for index, statement in enumerate(statements):
        instance = instance_of(statement)
        if not instance or not instance[0].startswith(prefix):
            continue
        cell, name, pins = instance
        flop = flop_of_net.get(pins.get("Y"))
        if flop and fnmatch.fnmatchcase(flop.lstrip("\\"), flop_pattern):
            return index, cell, name, flop
    return None


def main():
    args = parse_args()
    with open(args.source) as source:
        text = source.read()

    statements = STATEMENT.findall(text)
    tail = text[sum(len(statement) for statement in statements):]
    ports = set(args.internal)

    # Gate to change
    if args.swap:
        old, new = args.swap.split(":")
        swap = choose_swap(statements, old, args.before_flop)
        if swap is None:
            sys.exit(f"no {old} cell drives a flop matching {args.before_flop}")
        index, cell, name, flop = swap
        statements[index] = statements[index].replace(cell, new + cell[len(old):], 1)
        print(f"changed {name} from {cell} to {new + cell[len(old):]}, before flop {flop}")

    # Copy
    dropped = 0
    internal = set()
    with open(args.target, "w") as target:
        for statement in statements:
            comments, code = LEADING_COMMENTS.match(statement).groups()
            if code.startswith("module") and ports:
                statement = comments + header_without(code, ports)
            elif code.startswith("output") and ports:
                wire = declaration_as_wire(code, ports)
                if wire != code:
                    internal.add(wire.rstrip("; \n").split()[-1])
                statement = comments + wire
            elif args.drop_cells:
                instance = instance_of(statement)
                if instance and any(fnmatch.fnmatchcase(instance[0], pattern) for pattern in args.drop_cells):
                    dropped += 1
                    continue
            target.write(statement)
        target.write(tail)
    if internal != ports:
        sys.exit(f"no output port named {', '.join(sorted(ports - internal))}")
    print(f"{args.target}: {len(statements) - dropped} statements, {dropped} cells left out, "
          f"ports made internal: {', '.join(sorted(ports)) or 'none'}")


if __name__ == "__main__":
    main()
