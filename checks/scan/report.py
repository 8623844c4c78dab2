#!/usr/bin/env python3
"""Judges one level's scan runs: the chain trace, the flush of every run and the captured bits."""

import argparse
import json
import os
import re
import sys

FLUSH = re.compile(r"^chain (\d+) length (\d+) found (-?\d+) parity (\d) found (\d) bits (\d+) mismatches (\d+) unknown (\d+) changed (\d+)")


def read_run(folder, name, chains):
    """Flush lines of a run, or the reason that it gave none."""
    log = os.path.join(folder, f"{name}.log")
    status = os.path.join(folder, f"{name}.rc")
    if not os.path.exists(log) or not os.path.exists(status):
        return None, "did not run"
    with open(status) as handle:
        code = int(handle.read().strip() or 1)
    results = {}
    with open(log) as handle:
        for line in handle:
            match = FLUSH.match(line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if code == 124:
        return None, "timed out"
    if len(results) != chains:
        return None, f"ended with code {code} after {len(results)} of {chains} chains"
    return results, None


def read_capture(path, kind="chain"):
    """Captured bits by chain; golden lines also give the golden chain's flush mismatches."""
    bits = {}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != kind:
                continue
            if kind == "golden":
                bits[int(words[1])] = (int(words[2]), words[3] if len(words) > 3 else "")
            else:
                bits[int(words[1])] = words[2] if len(words) > 2 else ""
    return bits


def golden_values(runs, pairs, count, lengths, skip):
    """Bits where the routed netlist's capture differs from the golden one, by chain and run, and the runs without them."""
    values = {}
    problems = []
    for name in [run for pair in pairs for run in pair.split(":")]:
        captured = read_capture(os.path.join(runs, f"{name}.txt"))
        golden = read_capture(os.path.join(runs, f"{name}.txt"), "golden")
        if captured is None or golden is None or len(captured) != count or len(golden) != count:
            problems.append(name)
            continue
        for chain in range(count):
            flush, expected = golden[chain]
            ours = captured[chain]
            length = lengths[chain]
            compared = [index for index in range(length) if (chain, length - 1 - index) not in skip]
            if len(ours) != length or len(expected) != length:
                values.setdefault(chain, []).append((name, flush, length, len(compared), None))
                continue
            wrong = [index for index in compared if ours[index] != expected[index]]
            first = length - 1 - wrong[0] if wrong else None
            values.setdefault(chain, []).append((name, flush, len(wrong), len(compared), first))
    return values, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="trace.json of the level")
    parser.add_argument("--golden", required=True, help="golden.json of the level, the pairing with the pre-scan netlist")
    parser.add_argument("--runs", required=True, help="folder of the runs' logs, exit codes and captured bits")
    parser.add_argument("--build", help="exit code of the bench build")
    parser.add_argument("--pairs", nargs="+", default=[], help="TEST:REFERENCE runs whose captured bits must agree")
    parser.add_argument("--flush-only", nargs="*", default=[], help="runs judged on the flush alone")
    parser.add_argument("--failures", required=True, help="list of failures, one a line")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.trace):
        print(f"FAIL no chain trace at {arguments.trace}")
        with open(arguments.failures, "w") as handle:
            handle.write("trace missing\n")
        return 1
    with open(arguments.trace) as handle:
        trace = json.load(handle)
    chains = trace["chains"]
    count = len(chains)
    failures = set()
    notes = []

    if trace["faults"]:
        failures.add("trace design")
        notes.extend(f"trace: {fault}" for fault in trace["faults"])

    if arguments.build:
        code = open(arguments.build).read().strip() if os.path.exists(arguments.build) else "missing"
        if code != "0":
            failures.add("run build")
            notes.append(f"bench build: {'timed out' if code == '124' else 'exit code ' + code}")

    names = [name for pair in arguments.pairs for name in pair.split(":")] + arguments.flush_only
    tests = [pair.split(":")[0] for pair in arguments.pairs]
    runs = {}
    for name in names:
        results, problem = read_run(arguments.runs, name, count)
        if problem:
            failures.add(f"run {name}")
            notes.append(f"run {name}: {problem}")
        else:
            runs[name] = results

    differences = {}
    for pair in arguments.pairs:
        test, reference = pair.split(":")
        captured = read_capture(os.path.join(arguments.runs, f"{test}.txt"))
        expected = read_capture(os.path.join(arguments.runs, f"{reference}.txt"))
        if captured is None or expected is None or len(captured) != count or len(expected) != count:
            failures.add(f"run {test}")
            notes.append(f"capture {test} against {reference}: captured bits missing")
            continue
        for chain in range(count):
            first = captured[chain]
            second = expected[chain]
            wrong = sum(1 for one, other in zip(first, second) if one != other) + abs(len(first) - len(second))
            if wrong:
                position = next((index for index, (one, other) in enumerate(zip(first, second)) if one != other), 0)
                differences.setdefault(chain, []).append((wrong, test, position))

    # Flop names by chain position
    flop_names = {}
    with open(os.path.join(os.path.dirname(arguments.trace), "order.txt")) as handle:
        for line in handle:
            chain, position, _, name = line.split(maxsplit=3)
            flop_names[int(chain), int(position)] = name.strip()

    # Golden netlist: its pairing, then the captured bits of every paired run
    golden = {"mapped": 0, "unmapped": [], "unchained": [], "faults": ["no golden pairing"]}
    if os.path.exists(arguments.golden):
        with open(arguments.golden) as handle:
            golden = json.load(handle)
    if golden["faults"] or golden["unmapped"]:
        failures.add("golden design")
    notes.extend(f"golden: {fault}" for fault in golden["faults"])
    notes.extend(f"golden: no pre-scan flop named {name}" for name in golden["unmapped"])
    unmapped = set(golden["unmapped"])
    skip = {place for place, name in flop_names.items() if name in unmapped}
    lengths = {record["chain"]: record["length"] for record in chains}
    values, problems = golden_values(arguments.runs, arguments.pairs, count, lengths, skip)
    for name in problems:
        failures.add(f"run {name}")
        notes.append(f"run {name}: golden capture missing")

    print(f"{trace['top']}: {count} chains, runs {', '.join(names)}")
    print(f"{'chain':>5}  {'clock':<10} {'stitched':>8} {'traced':>6} {'found':>6} {'parity':>6} "
          f"{'flush bits':>10} {'mismatches':>10} {'unknown':>7} {'captured':>8} {'differ':>6} "
          f"{'compared':>8} {'golden':>6}  verdict")
    domains = {}
    for record in chains:
        index = record["chain"]
        faults = list(record["faults"])
        if faults:
            failures.add(f"trace chain {index}")
        found = set()
        bits = mismatches = unknown = 0
        changed = None
        for name, results in runs.items():
            length, found_length, parity, found_parity, run_bits, run_mismatches, run_unknown, run_changed = results[index]
            if name in tests:
                changed = run_changed if changed is None else min(changed, run_changed)
            found.add(found_length)
            bits = max(bits, run_bits)
            mismatches = max(mismatches, run_mismatches)
            unknown = max(unknown, run_unknown)
            if run_mismatches or run_unknown:
                failures.add(f"flush chain {index}")
                where = (f"pattern found after {found_length} shifts with parity {found_parity}"
                         if found_length >= 0 else "pattern not found")
                faults.append(f"flush in {name}: {run_mismatches} of {run_bits} bits wrong, {run_unknown} unknown, {where}")
        if changed == 0:
            failures.add(f"capture chain {index}")
            faults.append("capture changed no bit, so a late or missing capture would go unseen")
        capture = max((wrong for wrong, _, _ in differences.get(index, [])), default=0)
        for wrong, test, position in differences.get(index, []):
            failures.add(f"capture chain {index}")
            name = flop_names.get((index, record["length"] - 1 - position), "?")
            faults.append(f"capture in {test}: {wrong} of {record['length']} bits differ from the reference, "
                          f"first at {name}")
        compared = min((item[3] for item in values.get(index, [])), default=0)
        golden_wrong = 0
        for name, flush, wrong, checked, first in values.get(index, []):
            if first is None and wrong:
                wrong = record["length"]
            golden_wrong = max(golden_wrong, wrong)
            if flush:
                failures.add(f"value chain {index}")
                faults.append(f"golden chain in {name}: {flush} flush bits wrong, so it does not follow the routed order")
            if wrong:
                failures.add(f"value chain {index}")
                where = flop_names.get((index, first), "?") if first is not None else "a short capture"
                faults.append(f"value in {name}: {wrong} of {checked} captured bits differ from the golden netlist, "
                              f"first at {where}")
        if index in values and not compared and record["length"]:
            failures.add(f"value chain {index}")
            faults.append("no captured bit compared with the golden netlist")
        found_text = ",".join(str(value) if value >= 0 else "none" for value in sorted(found)) or "-"
        print(f"{index:>5}  {','.join(record['clocks']):<10} {record.get('stitched', '-'):>8} {record['length']:>6} "
              f"{found_text:>6} {record['parity']:>6} {bits:>10} {mismatches:>10} {unknown:>7} "
              f"{'-' if changed is None else changed:>8} {capture:>6} {compared:>8} {golden_wrong:>6}  "
              f"{'FAIL' if faults else 'pass'}")
        domain = domains.setdefault(",".join(record["clocks"]) or "none", [0, 0, 0, 0, 0, 0, 0])
        for place, value in enumerate((1, record["length"], changed or 0, capture, compared, golden_wrong, bool(faults))):
            domain[place] += value
        notes.extend(f"chain {index}: {fault}" for fault in faults)

    print()
    print(f"{'domain':<10} {'chains':>6} {'flops':>7} {'captured':>8} {'differ':>6} {'compared':>8} {'golden':>6}  verdict")
    for name, (number, flops, changed, capture, compared, golden_wrong, failed) in domains.items():
        print(f"{name:<10} {number:>6} {flops:>7} {changed:>8} {capture:>6} {compared:>8} {golden_wrong:>6}  "
              f"{'FAIL' if failed else 'pass'}")
    print()
    print(f"golden: {golden['mapped']} chain flops mapped by name to the pre-scan netlist, "
          f"{len(golden['unmapped'])} unmapped, {len(golden['unchained'])} pre-scan flops on no chain; "
          f"captured bits compared in {len(arguments.pairs) * 2} runs")

    for note in notes:
        print(f"FAIL {note}")
    with open(arguments.failures, "w") as handle:
        handle.writelines(f"{failure}\n" for failure in sorted(failures))
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {trace['top']}: {len(failures)} failures over {count} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
