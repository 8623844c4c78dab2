#!/usr/bin/env python3
"""Copy of the budget sessions with one pin's maximum delay raised."""

import argparse
import shutil
import sys
from pathlib import Path

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True, choices=SESSIONS)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN")
    parser.add_argument("--delay", type=float, required=True, help="ps added to the pin's maximum")
    args = parser.parse_args()

    instance, pin = args.pin.split("/", 1)
    out = Path(args.out)
    for session in SESSIONS:
        (out / session).mkdir(parents=True, exist_ok=True)
        for name in ("pins.txt", "latency.txt", "status"):
            shutil.copy(Path(args.budgets) / session / name, out / session / name)

    pins = out / args.session / "pins.txt"
    lines = pins.read_text().splitlines()
    damaged = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 6 and fields[0] == instance and fields[3] == pin and fields[4] not in ("constant", "untimed"):
            fields[4] = f"{float(fields[4]) + args.delay:.3f}"
            lines[index] = " ".join(fields)
            damaged += 1
    if damaged != 1:
        sys.exit(f"bad_budgets: {args.pin} is not a timed pin of {pins}")
    pins.write_text("\n".join(lines) + "\n")

    mode, corner = args.session.split("_")
    (out / "expected").write_text(f"{mode} {corner} {args.pin} max\n")
    print(f"bad_budgets: {args.pin} in {args.session} {args.delay:+.0f} ps on its maximum")


if __name__ == "__main__":
    main()
