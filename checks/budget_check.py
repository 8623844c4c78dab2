#!/usr/bin/env python3
"""Compare what the spine gives each partition with the partition's sign-off budgets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# The partition's clock paths carry 5% derates early and late, so its budget
# reference (the register nearest the mean arrival) is 0.95 and 1.05 times the
# mean of its views.
CLOCK_DERATE = 0.05

# Pins that the partition's own constraints hold at a value in a mode. The top
# must hold them at the same value there.
PARTITION_CASES = {"func": {"scan_en": "0"}}

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class ReadError(Exception):
    pass


def budgets_from_config(path):
    """{mode: {"input": [(pattern, low, high)], "output": [...]}} in ps, and
    the pins with no load inside the partition."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    windows = {mode: {"input": [], "output": []} for mode in MODES}
    for entry in config.get("timing", {}).get("port", []):
        for direction in ("input", "output"):
            key = f"{direction}_ns"
            if key not in entry:
                continue
            low, high = entry[key]
            for mode in entry.get("modes", MODES):
                names = entry.get("name", "*")
                names = [names] if isinstance(names, str) else list(names)
                windows[mode][direction].append((names, 1000.0 * low, 1000.0 * high))
    for mode in MODES:
        for direction in ("input", "output"):
            if not windows[mode][direction]:
                raise ReadError(f"{path}: no {direction} budget for {mode}")
    unread = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            unread.update(entry.get("names", []))
    return windows, unread


def window(windows, mode, direction, pin):
    """The window that the partition is signed off to at the pin. Its
    constraints must set a -max of at least each matching entry's second
    value and a -min of at most each first value, so the pin is proven over
    the widest of them."""
    low, high = None, None
    for patterns, entry_low, entry_high in windows[mode][direction]:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            low = entry_low if low is None else min(low, entry_low)
            high = entry_high if high is None else max(high, entry_high)
    if low is None:
        raise ReadError(f"no {mode} {direction} budget matches {pin}")
    return low, high


def orientations(def_path):
    found = {}
    inside = False
    try:
        with open(def_path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+twe_partition\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*(\S+)", line)
                    if match:
                        found[match.group(1)] = DEF_ORIENTATIONS.get(match.group(2), match.group(2))
    except OSError as error:
        raise ReadError(f"{def_path}: {error}")
    if not found:
        raise ReadError(f"{def_path}: no placed twe_partition in COMPONENTS")
    return found


NUMBER = r"-?\d+(?:\.\d+)?"


def data_lines(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() and not line.startswith("#"):
            yield number, line


def read_latency(path):
    latency = {}
    for number, line in data_lines(path):
        match = re.fullmatch(rf"latency (\S+) ({NUMBER}) ({NUMBER})"
                             rf" flops ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"
                             rf" banks ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"
                             rf" queue ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})", line)
        if not match:
            raise ReadError(f"{path}:{number}: unparsed line: {line}")
        values = [float(value) for value in match.groups()[1:]]
        latency[match.group(1)] = {
            "early": values[0], "late": values[1],
            "flops": values[2:6], "banks": values[6:10], "queue": values[10:14],
        }
    if not latency:
        raise ReadError(f"{path}: no latency lines")
    return latency


def read_pins(path):
    rows = []
    for number, line in data_lines(path):
        fields = line.split()
        timed = re.fullmatch(rf"(\S+) (\S+) (input|output) (\S+) ({NUMBER}) ({NUMBER})( case_lifted)?", line)
        if timed:
            instance, group, direction, pin, high, low, lifted = timed.groups()
            rows.append({"instance": instance, "group": group, "direction": direction, "pin": pin,
                         "max": float(high), "min": float(low), "lifted": bool(lifted)})
        elif len(fields) == 6 and fields[2] in ("input", "output") and fields[4] in ("constant", "untimed"):
            rows.append({"instance": fields[0], "group": fields[1], "direction": fields[2], "pin": fields[3],
                         "state": fields[4], "value": fields[5]})
        else:
            raise ReadError(f"{path}:{number}: unparsed line: {line}")
    if not rows:
        raise ReadError(f"{path}: no pin lines")
    return rows


def effective(row, clock):
    """Delays against the partition's budget reference, from delays against
    its clk pin. The spine's early-to-late spread at the clk pin counts
    against the partition on each side."""
    spread = clock["late"] - clock["early"]
    mean = clock["flops"][1]
    early, late = (1 - CLOCK_DERATE) * mean, (1 + CLOCK_DERATE) * mean
    if row["direction"] == "input":
        return row["max"] + spread - late, row["min"] - spread - early
    return row["max"] + spread + early, row["min"] - spread + late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="folder with MODE_CORNER/pins.txt and latency.txt")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    lines = []
    def say(text=""):
        lines.append(text)
        print(text)

    misses = []
    try:
        windows, unread = budgets_from_config(args.config)
        placed = orientations(args.def_file)
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = Path(args.budgets) / f"{mode}_{corner}"
                status = folder / "status"
                if not status.is_file() or status.read_text().strip() != "complete":
                    raise ReadError(f"{folder}: session did not complete")
                sessions[mode, corner] = (read_latency(folder / "latency.txt"), read_pins(folder / "pins.txt"))
        instances = sorted(sessions["func", "SS"][0])
        for key, (latency, rows) in sessions.items():
            if sorted(latency) != instances or sorted({row["instance"] for row in rows}) != instances:
                raise ReadError(f"{key[0]} {key[1]}: instances differ from func SS")
        for instance in instances:
            if instance not in placed:
                raise ReadError(f"{instance} is not placed in {args.def_file}")
        pin_sets = {key: sorted((row["instance"], row["pin"]) for row in rows) for key, (_, rows) in sessions.items()}
        if len({tuple(pins) for pins in pin_sets.values()}) != 1:
            raise ReadError("the sessions list different pins")
    except ReadError as error:
        say(f"FAIL budgets: cannot read: {error}")
        Path(args.out).write_text("\n".join(lines) + "\n")
        return 2

    # Pin by pin
    groups = {}
    notes = []
    for (mode, corner), (latency, rows) in sessions.items():
        for row in rows:
            key = (row["instance"], row["group"], row["direction"])
            entry = groups.setdefault(key, {"pins": set(), "worst": {}, "margin": None, "at": "", "misses": 0, "notes": set()})
            entry["pins"].add(row["pin"])
            base = re.sub(r"\[\d+\]$", "", row["pin"])
            where = f"{mode} {corner} {row['instance']}/{row['pin']}"
            if base in unread:
                entry["notes"].add("no load inside")
                continue
            if "state" in row:
                expected = PARTITION_CASES.get(mode, {}).get(base)
                if row["state"] == "constant" and expected == row["value"]:
                    entry["notes"].add(f"held at {row['value']} in {mode} at both levels")
                    continue
                misses.append((float("-inf"), where, f"{row['state']} {row['value']} at the top"))
                entry["misses"] += 1
                continue
            if row["lifted"]:
                entry["notes"].add(f"{mode}: top's case lifted")
            high, low = effective(row, latency[row["instance"]])
            bound_low, bound_high = window(windows, mode, row["direction"], row["pin"])
            for side, value, margin in (("max", high, bound_high - high), ("min", low, low - bound_low)):
                worst = entry["worst"].setdefault((mode, side), value)
                entry["worst"][mode, side] = max(worst, value) if side == "max" else min(worst, value)
                if entry["margin"] is None or margin < entry["margin"]:
                    entry["margin"] = margin
                    entry["at"] = f"{where} {side}"
                if margin < 0:
                    misses.append((margin, f"{where} {side}", f"{value:.1f} ps against [{bound_low:.0f}, {bound_high:.0f}]"))
                    entry["misses"] += 1

    say("Partition boundary budgets: what the spine gives, against the partition's sign-off windows")
    say(f"(ps, from the partition's mean flop clock arrival; worst over SS and FF; budgets from {args.config})")
    say()
    header = f"{'instance':13} {'orient':6} {'group':10} {'dir':6} {'pins':>4} {'func max':>9} {'func min':>9} {'shift max':>9} {'shift min':>9} {'margin':>8} {'misses':>6}  worst at / notes"
    say(header)
    for (instance, group, direction), entry in sorted(groups.items()):
        cells = []
        for mode in MODES:
            for side in ("max", "min"):
                value = entry["worst"].get((mode, side))
                cells.append("-" if value is None else f"{value:.1f}")
        margin = "-" if entry["margin"] is None else f"{entry['margin']:.1f}"
        detail = entry["at"] if entry["margin"] is not None else ""
        if entry["notes"]:
            detail = (detail + "; " if detail else "") + ", ".join(sorted(entry["notes"]))
        say(f"{instance:13} {placed[instance]:6} {group:10} {direction:6} {len(entry['pins']):4d} "
            f"{cells[0]:>9} {cells[1]:>9} {cells[2]:>9} {cells[3]:>9} {margin:>8} {entry['misses']:6d}  {detail}")

    say()
    say("Clock latency to each partition's clk pin and the partition's own insertion (ps, func sessions)")
    say(f"{'instance':13} {'orient':6} {'corner':6} {'spine min':>9} {'spine max':>9} {'flop mean':>9} {'latest':>7} {'total':>7}")
    for instance in instances:
        for corner in CORNERS:
            clock = sessions["func", corner][0][instance]
            latest = max(clock["flops"][3], clock["banks"][3], clock["queue"][3])
            say(f"{instance:13} {placed[instance]:6} {corner:6} {clock['early']:9.1f} {clock['late']:9.1f} "
                f"{clock['flops'][1]:9.1f} {latest:7.1f} {clock['late'] + latest:7.1f}")
    for corner in CORNERS:
        func, shift = sessions["func", corner][0], sessions["shift", corner][0]
        for instance in instances:
            if abs(func[instance]["late"] - shift[instance]["late"]) > 0.01 or abs(func[instance]["early"] - shift[instance]["early"]) > 0.01:
                notes.append(f"{instance} at {corner}: the clk pin latency differs between func and shift")
    for note in notes:
        say(f"note: {note}")

    say()
    judged = [entry for entry in groups.values() if entry["margin"] is not None]
    if not judged:
        say("FAIL budgets: no pin was judged")
        Path(args.out).write_text("\n".join(lines) + "\n")
        return 2
    worst_key, worst = min(((key, entry) for key, entry in groups.items() if entry["margin"] is not None),
                           key=lambda item: item[1]["margin"])
    say(f"worst: {worst['at']} ({placed[worst_key[0]]}), margin {worst['margin']:.1f} ps")
    for margin, where, text in sorted(misses):
        instance = where.split()[2].split("/")[0]
        say(f"MISS {where} ({placed[instance]}): {text}" + ("" if margin == float("-inf") else f", margin {margin:.1f} ps"))
    if misses:
        say(f"FAIL budgets: {len(misses)} misses")
    else:
        say("PASS budgets: every instance and pin fits at SS and FF in func and shift")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
