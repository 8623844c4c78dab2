#!/usr/bin/env python3
"""Budget model of the partition for the top's layout.

The partition is signed off against boundary budgets that count from the mean
clock arrival at its registers (its sign-off configuration, [[timing.port]]).
Its own timing view gives what the routed partition does, which is better on
most pins. A top repaired against that view can use slack that the contract
does not promise, and the partition budget check then fails although the chip
meets timing. This script writes a copy of the view in which every boundary
arc says what the contract promises in func, so that the top's placement,
clock tree and repairs work to the budgets:

* input setup: the data must arrive by the late budget, T - Us - 1.05 M - hi;
* input hold: the data must stay until the early budget, 0.95 M + lo - Uh;
* output clock-to-output, late: T - Us + 0.95 M - hi;
* output clock-to-output, early: Uh + 1.05 M - lo.

The clock tree path stays as the view gives it, or with --clock mean becomes M
on both edges, so that the tree balances the partition's mean register
arrival, which the budgets count from, with the spine's registers. The tree
and the top's port budgets read it, while flat timing takes its port
reference from the view: in run E12 (mean) the flat timing of the top's
output ports came out 12 ps worse than the flow's.

T is the func period, Us and Uh the setup and hold uncertainty, M the mean
register clock arrival of the view's corner, and 0.95 and 1.05 the partition's
clock derates, as in checks/budget_check.py. The top's timer credits clock
reconvergence pessimism that the budget check does not, so every arc is made
MARGIN ps worse. Each table keeps its slope over clock slew, data slew and
load; it is moved by one amount so that its value at the reference point
(20 ps clock and data slew, the partition's 10 fF port load) is the budget.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from budget_check import ReadError, budgets_from_config, window  # noqa: E402

CLOCK_DERATE = 0.05
REFERENCE = {"related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
             "input_net_transition": 20.0, "total_output_net_capacitance": 10.0}


def limits(config_path):
    """Period and uncertainty of clk in func from the included limits."""
    config = tomllib.loads(Path(config_path).read_text())
    include = config.get("include")
    if not include:
        raise ReadError(f"{config_path}: no included limits")
    limits_path = Path(config_path).resolve().parents[1] / include
    text = tomllib.loads(limits_path.read_text())
    for clock in text.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", ["func"]):
            hold, setup = clock["uncertainty_ns"]
            return 1000.0 * clock["period_ns"], 1000.0 * setup, 1000.0 * hold
    raise ReadError(f"{limits_path}: no func entry for clk")


def mean_arrival(report_path):
    for line in Path(report_path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "flops":
            return float(fields[4])
    raise ReadError(f"{report_path}: no flops line")


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if point <= index[k + 1] or k == len(index) - 2:
            low, high = index[k], index[k + 1]
            return values[k] + (values[k + 1] - values[k]) * (point - low) / (high - low)
    raise AssertionError


def reference_value(template, table):
    """Table value at the reference point, by linear interpolation."""
    variables, indexes = template
    rows = table
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], REFERENCE[variables[0]])
    column = [interpolate(indexes[1], row, REFERENCE[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, REFERENCE[variables[0]])


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--view", required=True, help="the partition's timing view of one corner")
    parser.add_argument("--views-report", required=True, help="the view's clock report with the flops line")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--margin", type=float, default=10.0, help="ps added against every arc")
    parser.add_argument("--clock", choices=("view", "mean"), default="view",
                        help="clock tree path as the view gives it, or the mean register arrival")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        windows, unread = budgets_from_config(args.config)
        period, setup_uncertainty, hold_uncertainty = limits(args.config)
        mean = mean_arrival(args.views_report)
        lines = Path(args.view).read_text().splitlines()
    except (OSError, ReadError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"budget model: cannot read: {error}", file=sys.stderr)
        return 2
    early, late = (1 - CLOCK_DERATE) * mean, (1 + CLOCK_DERATE) * mean

    templates = {}
    out = []
    pin = None
    direction = None
    timing_type = None
    early_group = False
    table = None          # (kind, template name) while a table is read
    table_lines = []
    moved = {}            # (pin, arc) -> (old reference, new reference)
    template_name = None
    template = None
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r"\s*lu_table_template\((\S+)\)\s*\{", line)
        if match:
            template_name, template = match.group(1), [[], []]
        if template is not None:
            var = re.match(r"\s*variable_(\d)\s*:\s*(\S+);", line)
            if var:
                template[0].append(var.group(2))
            idx = re.match(r'\s*index_(\d)\("([^"]*)"\);', line)
            if idx:
                template[1].append(numbers(idx.group(2)))
            if line.strip() == "}":
                templates[template_name] = template
                template = None
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, direction, timing_type = match.group(1), None, None
        match = re.match(r"\s*direction\s*:\s*(\w+);", line)
        if match and pin is not None:
            direction = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type, early_group = None, False
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            early_group = True
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{", line)
        if match and pin is not None:
            kind, name = match.groups()
            target = None
            base = re.sub(r"\[\d+\]$", "", pin)
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path") and args.clock == "mean":
                target = mean
            elif base in unread or pin == "clk" or timing_type is None:
                target = None
            elif timing_type in ("setup_rising", "hold_rising") and direction == "input":
                low, high = window(windows, "func", "input", pin)
                if timing_type == "setup_rising":
                    target = period - setup_uncertainty - late - high + args.margin
                else:
                    target = early + low - hold_uncertainty + args.margin
            elif timing_type == "rising_edge" and direction == "output":
                low, high = window(windows, "func", "output", pin)
                if early_group:
                    target = hold_uncertainty + late - low - args.margin
                else:
                    target = period - setup_uncertainty + early - high + args.margin
            if target is not None:
                # Read the whole table, then write it moved.
                block = [line]
                i += 1
                while not lines[i].strip().startswith("}"):
                    block.append(lines[i])
                    i += 1
                closing = lines[i]
                text = "\n".join(block[1:])
                values_text = re.search(r"values\((.*)\)", text, re.S).group(1)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values_text)]
                if name == "scalar":
                    reference = rows[0][0]
                else:
                    if name not in templates:
                        print(f"budget model: no template {name} for {pin}", file=sys.stderr)
                        return 2
                    reference = reference_value(templates[name], rows)
                shift = target - reference
                arc = f"{timing_type}{'/early' if early_group else ''}/{kind}"
                moved[(pin, arc)] = (reference, target)
                new_rows = ['"' + ",".join(f"{value + shift:.2f}" for value in row) + '"' for row in rows]
                indent = re.match(r"\s*", block[1]).group(0) if len(block) > 1 else " "
                out.append(block[0])
                out.append(indent + "values(" + ",\\\n".join(new_rows) + ");")
                out.append(closing)
                i += 1
                continue
        out.append(line)
        i += 1

    if not moved:
        print("budget model: no arc moved", file=sys.stderr)
        return 2
    header = (f"/* Budget model of {Path(args.view).name}, written by flow/top/budget_model.py:"
              f" M {mean:.1f} ps, T {period:.1f} ps, margin {args.margin:.1f} ps */")
    Path(args.out).write_text(header + "\n" + "\n".join(out) + "\n")

    # Summary: how far each kind of arc moved, the worst first
    kinds = {}
    for (pin, arc), (old, new) in moved.items():
        kinds.setdefault(arc, []).append((new - old, pin))
    with open(args.summary, "w") as summary:
        summary.write(f"M {mean:.1f} T {period:.1f} Us {setup_uncertainty:.1f} Uh {hold_uncertainty:.1f} margin {args.margin:.1f}\n")
        summary.write(f"{'arc':40} {'tables':>6} {'least move':>10} {'most move':>10}  most at\n")
        for arc, shifts in sorted(kinds.items()):
            shifts.sort()
            summary.write(f"{arc:40} {len(shifts):6d} {shifts[0][0]:10.1f} {shifts[-1][0]:10.1f}  {shifts[-1][1]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
