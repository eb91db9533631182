#!/usr/bin/env python3
"""Cell mix of a placed level"""

import argparse
import re

from checklist import CELL_LEFS, MACRO_LEFS, CannotRun, def_header, def_statements, read_lef_macros, run_checks

SLVT_LIMIT_PCT = 25.0
HOLD_AREA_LIMIT_PCT = 7.0
UTILIZATION_PCT = {"ssa_lane": 68.0, "ssa_top": 62.0}
UTILIZATION_TOLERANCE_PCT = 2.0
ROW_HEIGHT = 0.270
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Hold cells by master: the flow's hold and setup repair both place them.
HOLD_MASTER = re.compile(r"^HB\d")


def read_level(def_file, lefs):
    """Counts and areas of the components of one DEF."""
    macros = read_lef_macros(CELL_LEFS + MACRO_LEFS + lefs)
    header = def_header(def_file)
    dbu = header["dbu"]
    level = {"counts": {"R": 0, "L": 0, "SL": 0}, "logic_area": 0.0, "tap_area": 0.0, "block_area": 0.0,
             "block_count": 0, "hold_area": 0.0, "hold_count": 0}

    # core from the rows
    core_x0 = min(x for x, _, _ in header["rows"]) / dbu
    core_y0 = min(y for _, y, _ in header["rows"]) / dbu
    core_x1 = max(x + width for x, _, width in header["rows"]) / dbu
    core_y1 = max(y for _, y, _ in header["rows"]) / dbu + ROW_HEIGHT
    level["core"] = (core_x1 - core_x0, core_y1 - core_y0)

    # sort the components
    unknown = set()
    for statement in def_statements(def_file, "COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            raise CannotRun(f"unparsed component: {' '.join(statement)[:80]}")
        name = statement[1].replace("\\", "")
        master = statement[2]
        view = macros.get(master)
        if view is None or view["width"] is None:
            unknown.add(master)
            continue
        area = view["width"] * view["height"]
        if view["class"] == "BLOCK":
            level["block_area"] += area
            level["block_count"] += 1
            continue
        if master.startswith("TAPCELL"):
            level["tap_area"] += area
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        vt = VT_SUFFIX.search(master)
        if vt is None:
            unknown.add(master)
            continue
        level["counts"][vt.group(1)] += 1
        level["logic_area"] += area
        if HOLD_MASTER.match(master):
            level["hold_area"] += area
            level["hold_count"] += 1
    if unknown:
        raise CannotRun(f"{def_file}: {len(unknown)} masters without a LEF size or threshold, such as "
                        f"{sorted(unknown)[:3]}")
    if level["logic_area"] == 0.0:
        raise CannotRun(f"{def_file} has no standard cells")
    width, height = level["core"]
    level["utilization"] = 100.0 * (level["logic_area"] + level["tap_area"] + level["block_area"]) / (width * height)
    return level


def measure(arguments, checklist):
    checklist.step(f"reading {arguments.def_file}")
    level = read_level(arguments.def_file, arguments.lef)
    counts = level["counts"]
    cells = sum(counts.values())

    # SLVT share
    share = 100.0 * counts["SL"] / cells
    checklist.item("slvt_share", share <= SLVT_LIMIT_PCT,
                   f"{counts['SL']} of {cells} cells are SLVT, {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%); "
                   f"RVT {counts['R']}, LVT {counts['L']}")

    # hold buffers
    # A database without hold cells is from before hold repair, where the
    # figure means nothing, so it counts as not measured.
    hold_pct = 100.0 * level["hold_area"] / level["logic_area"]
    if level["hold_count"] == 0:
        checklist.item("hold_buffer_area", False, "no hold cells, so hold repair has not run on this database")
    else:
        checklist.item("hold_buffer_area", hold_pct <= HOLD_AREA_LIMIT_PCT,
                       f"{level['hold_count']} hold cells, {level['hold_area']:.1f} of {level['logic_area']:.1f} "
                       f"um2 of cells, {hold_pct:.2f}% (limit {HOLD_AREA_LIMIT_PCT:.0f}%)")
    checklist.note(f"{level['utilization']:.1f}% of the core is taken by cells, taps and macros here")

    # utilization of the scan netlist before placement
    checklist.step(f"reading {arguments.floorplan_def}")
    floorplan = read_level(arguments.floorplan_def, arguments.lef)
    target = UTILIZATION_PCT[arguments.level]
    width, height = floorplan["core"]
    checklist.item("utilization", abs(floorplan["utilization"] - target) <= UTILIZATION_TOLERANCE_PCT,
                   f"{floorplan['utilization']:.1f}% of a {width:.2f} x {height:.2f} um core "
                   f"({floorplan['logic_area']:.0f} um2 of cells, {floorplan['tap_area']:.0f} of taps, "
                   f"{floorplan['block_area']:.0f} of {floorplan['block_count']} macros and partitions; "
                   f"target {target:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_PCT))
    parser.add_argument("--def", dest="def_file", required=True, help="the latest placed or routed DEF")
    parser.add_argument("--floorplan-def", required=True, help="the DEF of the scan netlist before placement")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as a partition's")
    arguments = parser.parse_args()
    run_checks(f"cell mix {arguments.level}", lambda checklist: measure(arguments, checklist))


if __name__ == "__main__":
    main()
