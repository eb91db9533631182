#!/usr/bin/env python3
"""Hold a flow stage's worst slack per clock to the open items list."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(.*)$")
WNS = re.compile(r"^(\S+) (?:hold_)?wns (-?[0-9.]+(?:e-?[0-9]+)?)$")
TNS = re.compile(r"^tns (-?[0-9.]+(?:e-?[0-9]+)?)$")


def read_pending(path):
    # take the project's own rows, whose keys have no colon
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def read_report(path, need_total=True):
    # every line must be a clock's worst slack or the total
    slacks = {}
    total = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = WNS.match(line.strip())
        if match:
            slacks[match[1]] = float(match[2])
            continue
        match = TNS.match(line.strip())
        if match:
            total = float(match[1])
            continue
        raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
    if not slacks or (need_total and total is None):
        raise SystemExit(f"FAIL {path}: no clock slack or no total in the report")
    return slacks, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="ssa_lane or ssa_top")
    parser.add_argument("--stage", required=True, help="the stage's name in the open items, such as place")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--hold-report", type=Path, help="the stage's hold report, if it has one")
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    arguments = parser.parse_args()

    if not arguments.report.is_file():
        raise SystemExit(f"FAIL {arguments.report}: no timing report")
    if not arguments.pending.is_file():
        raise SystemExit(f"FAIL {arguments.pending}: no open items list")
    rows = read_pending(arguments.pending)
    slacks, total = read_report(arguments.report)
    checks = [(f"flow_{arguments.stage}_slack_{arguments.level}_", slacks, "worst slack")]
    if arguments.hold_report:
        if not arguments.hold_report.is_file():
            raise SystemExit(f"FAIL {arguments.hold_report}: no hold report")
        holds, _ = read_report(arguments.hold_report, need_total=False)
        checks.append((f"flow_{arguments.stage}_hold_{arguments.level}_", holds, "worst hold slack"))

    misses = 0
    count = 0
    for prefix, values, label in checks:
        misses += check_clocks(prefix, values, label, rows, arguments)
        count += len(values)
    print(f"total negative slack {total:.1f} ps")
    print(f"{count - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


def check_clocks(prefix, slacks, label, rows, arguments):
    # check each clock against its row
    misses = 0
    for clock, slack in sorted(slacks.items()):
        key = prefix + re.sub(r"\W", "_", clock)
        if slack < 0 and key not in rows:
            print(f"FAIL {clock}: {label} {slack:.1f} ps, and {key} is not in {arguments.pending}")
            misses += 1
        elif slack < 0:
            print(f"open {clock}: {label} {slack:.1f} ps, listed as {key}")
        elif key in rows:
            print(f"FAIL {clock}: {label} {slack:.1f} ps is met, so {key} must leave {arguments.pending}")
            misses += 1
        else:
            print(f"ok   {clock}: {label} {slack:.1f} ps")

    # rows of this stage for clocks that the report lacks
    for key in rows:
        if key.startswith(prefix) and key[len(prefix):] not in {re.sub(r"\W", "_", clock) for clock in slacks}:
            print(f"FAIL {key}: no such clock in the report")
            misses += 1
    return misses


if __name__ == "__main__":
    main()
