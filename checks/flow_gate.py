#!/usr/bin/env python3
"""Routed level's check results against the pending list"""

import argparse
import fnmatch
import re
import sys

SLACK_CHECKS = ("setup", "hold", "recovery", "removal")
RESULT = re.compile(r"^(PASS|FAIL) (.+?): (.*)$")
SUMMARY = re.compile(r"^\S+: checked (\d+) items, (\d+) failed$")
SLACK = re.compile(r"^(-?\d+(?:\.\d+)?) ps\b")


def read_log(path):
    items = {}
    summary = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            result = RESULT.match(line)
            if result:
                verdict, item, figure = result.groups()
                items[item] = (verdict, figure)
                continue
            ending = SUMMARY.match(line)
            if ending:
                summary = int(ending.group(1))
    return items, summary


def read_pending(path, level):
    prefix = f"{level}:slack:"
    rows = []
    with open(path) as pending:
        for line in pending:
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key.startswith(prefix):
                rows.append(key[len(prefix):])
    return rows


def negative_slack(item, figure):
    if item.split("/")[0] not in SLACK_CHECKS:
        return False
    slack = SLACK.match(figure)
    return bool(slack) and float(slack.group(1)) < 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("pending")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = False
    items = {}
    for path in args.logs:
        try:
            found, summary = read_log(path)
        except OSError as error:
            print(f"{args.level}: no log {path} ({error.strerror})")
            failed = True
            continue
        if summary is None or summary != len(found):
            print(f"{args.level}: {path} ended early, {len(found)} items reported, last lines:")
            with open(path) as log:
                for line in log.readlines()[-5:]:
                    print(f"    {line.rstrip()}")
            failed = True
        for item in found:
            if item in items:
                print(f"{args.level}: {item} reported twice")
                failed = True
        items.update(found)

    rows = read_pending(args.pending, args.level)
    excused = 0
    unlisted = 0
    for item, (verdict, figure) in items.items():
        print(f"{args.level} {verdict} {item}: {figure}")
        if verdict == "PASS":
            continue
        matches = [row for row in rows if fnmatch.fnmatchcase(item, row)]
        if matches and negative_slack(item, figure):
            print(f"    excused by pending row {args.level}:slack:{matches[0]}")
            excused += 1
        else:
            print("    unlisted failure")
            unlisted += 1

    # The slack rows stand for sign-off's reading, whose extraction can differ
    # from the flow's by some picoseconds, so a row whose items pass here is
    # only noted; sign-off itself fails a row under which nothing fails.
    passing_rows = 0
    for row in rows:
        covered = [item for item in items if item.split("/")[0] in SLACK_CHECKS and fnmatch.fnmatchcase(item, row)]
        if not covered:
            print(f"{args.level}: pending row {args.level}:slack:{row} matches no item measured here")
        elif all(items[item][0] == "PASS" for item in covered):
            print(f"{args.level}: note: pending row {args.level}:slack:{row} covers items that pass in the flow: {', '.join(covered)}")
            passing_rows += 1

    passed = sum(verdict == "PASS" for verdict, _ in items.values())
    print(f"{args.level}: {len(items)} items, {passed} passed, {excused} excused, {unlisted} failed, "
          f"{passing_rows} pending rows with passing items")
    return 1 if failed or unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
