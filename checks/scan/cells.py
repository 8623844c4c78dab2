#!/usr/bin/env python3
"""Writes the models of every cell that the netlists use, in each threshold flavour."""

import argparse
import os
import re
import sys

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
EMPTY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def modules_of(text):
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*`(timescale|celldefine|endcelldefine|ifdef|else|endif|define)\b.*$", "", text, flags=re.M)
    return {match.group(1): match.group(0) for match in
            re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--own", required=True, help="own sequential models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    needed = set()
    for path in arguments.netlists:
        with open(path) as handle:
            needed.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))

    kit = {}
    for name in COMBINATIONAL:
        with open(os.path.join(arguments.platform, name)) as handle:
            kit.update(modules_of(handle.read()))
    with open(arguments.own) as handle:
        own_text = handle.read()
    own = modules_of(own_text)
    package = re.search(r"\bpackage\b.*?\bendpackage\b", own_text, re.S).group(0)

    missing = []
    written = []
    for cell in sorted(needed):
        base, flavour = FLAVOUR.match(cell).groups()
        rvt = f"{base}_ASAP7_75t_R"
        if EMPTY.match(base):
            written.append(f"module {cell};\nendmodule\n")
            continue
        # The platform ships RVT models only, so the other flavours are renamed copies.
        source = own.get(rvt) or kit.get(rvt)
        if source is None or (rvt not in own and re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", base)):
            missing.append(cell)
            continue
        text = re.sub(rf"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", source)
        written.append(text + "\n")

    if missing:
        print(f"no model for {len(missing)} cells: {' '.join(missing)}", file=sys.stderr)
        return 1
    written.extend(text + "\n" for name, text in sorted(own.items()) if not FLAVOUR.match(name))
    with open(arguments.out, "w") as handle:
        handle.write("// Written by checks/scan/cells.py from the platform's models and checks/scan/seq_cells.v\n")
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write(package + "\n\n")
        handle.write("\n".join(written))
    print(f"{len(written)} cell models in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
