#!/usr/bin/env python3
"""Placed instances of the whole adapter"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
from checklist import CannotRun, def_statements  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LANES = 8


def count(def_file):
    """Instances of one routed DEF by kind."""
    kinds = {"logic": 0, "physical": 0, "partitions": 0, "srams": 0}
    for statement in def_statements(def_file, "COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            raise CannotRun(f"{def_file}: unparsed component {' '.join(statement)[:80]}")
        master = statement[2]
        if master == "ssa_lane":
            kinds["partitions"] += 1
        elif master.startswith("fakeram"):
            kinds["srams"] += 1
        elif PHYSICAL.match(master):
            kinds["physical"] += 1
        else:
            kinds["logic"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", default="build/lane/final.def")
    parser.add_argument("--top-def", default="build/top/final.def")
    arguments = parser.parse_args()
    try:
        print(f"instance count: reading {arguments.lane_def}")
        lane = count(arguments.lane_def)
        print(f"instance count: reading {arguments.top_def}")
        top = count(arguments.top_def)
    except CannotRun as error:
        print(f"instance count: cannot run: {error}")
        sys.exit(1)
    if top["partitions"] != LANES or lane["partitions"] or lane["srams"]:
        print(f"instance count: expected {LANES} partitions in the top and none in the lane")
        sys.exit(1)

    # the whole adapter: the top's own instances and eight lanes
    print(f"{'':24} {'logic':>9} {'fill, decap, taps':>18} {'SRAMs':>6} {'placed':>9}")
    rows = [("lane", lane, 1), (f"lanes x {LANES}", lane, LANES), ("top without lanes", top, 1)]
    whole = {"logic": 0, "physical": 0, "srams": 0}
    for name, kinds, times in rows:
        placed = times * (kinds["logic"] + kinds["physical"] + kinds["srams"])
        print(f"{name:24} {times * kinds['logic']:9d} {times * kinds['physical']:18d} {times * kinds['srams']:6d} "
              f"{placed:9d}")
        if name != "lane":
            for key in whole:
                whole[key] += times * kinds[key]
    print(f"{'whole adapter':24} {whole['logic']:9d} {whole['physical']:18d} {whole['srams']:6d} "
          f"{sum(whole.values()):9d}")


if __name__ == "__main__":
    main()
