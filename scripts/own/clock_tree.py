#!/usr/bin/env python3
"""Clock insertion and skew of the built trees"""

import argparse
import fnmatch
import math
import re
import statistics
from pathlib import Path

from checklist import CannotRun, need_file, run_checks
from views import HERE, level_views, run_layout, top_with_lanes

CORE_INSERTION_LIMIT = 650.0
CORE_SKEW_LIMIT = 120.0
OFFSET_LIMIT = 150.0
OFFSET_TOLERANCE = 15.0
PIN_TOLERANCE = 25.0
LANE_INSERTION_LIMIT = 380.0
LANE_SKEW_LIMIT = 60.0

# The specification's split of the insertion, from the routed trees, used
# while only the lane is built. Skew within one lane is held to the whole limit.
LANE_SHARE = {"core_clk": 180.0, "tx_clk": 230.0, "rx_clk": 230.0}


def read_schedule(path, checklist):
    """Groups of the clock schedule record: a list-table with group, pins and offset."""
    path = Path(path)
    if not path.is_file():
        checklist.item("clock_schedule", False, f"no clock schedule record at {path}, so no group is excluded")
        return []
    rows = []
    row = None
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(\*)?\s+-\s+(.*?)\s*$", line)
        if not match:
            continue
        if match.group(1):
            row = [match.group(2)]
            rows.append(row)
        elif row is not None:
            row.append(match.group(2))
    if not rows or [cell.lower() for cell in rows[0][:3]] != ["group", "pins", "offset (ps)"]:
        raise CannotRun(f"{path} has no list-table headed Group, Pins, Offset (ps)")
    groups = []
    for row in rows[1:]:
        if len(row) < 3 or not re.fullmatch(r"[+-]?\d+(\.\d+)?", row[2]):
            raise CannotRun(f"{path}: unparsed schedule row {row}")
        groups.append({"name": row[0], "patterns": row[1].replace("`", "").split(), "offset": float(row[2])})
    checklist.item("clock_schedule", True, f"{len(groups)} groups in {path}")
    return groups


def read_arrivals(path):
    registers = {}
    for number, line in enumerate(need_file(path, "arrival table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CannotRun(f"{path}:{number}: unparsed line {line[:80]}")
        try:
            arrival = float(fields[2])
        except ValueError:
            raise CannotRun(f"{path}:{number}: no arrival on {fields[1]} ({fields[2]})")
        registers.setdefault(fields[0], []).append((fields[1], arrival))
    return registers


def constraints_without_drivers(sdc, work_dir):
    """A copy of the constraints without driving cells on the inputs."""
    text = need_file(sdc, "constraints").read_text()
    copy = Path(work_dir) / f"{Path(sdc).stem}_undriven.sdc"
    copy.write_text("".join(line for line in text.splitlines(True) if not line.lstrip().startswith("set_driving_cell")))
    return copy


def judge_tree(checklist, name, pins, insertion_limit, skew_limit, source):
    if not pins:
        checklist.item(f"{name}_insertion", False, "no register clock pins")
        return
    arrivals = [arrival for _, arrival in pins]
    latest = max(pins, key=lambda pin: pin[1])
    earliest = min(pins, key=lambda pin: pin[1])
    checklist.item(f"{name}_insertion", latest[1] <= insertion_limit,
                   f"{latest[1]:.1f} ps from {source} at {latest[0]} over {len(pins)} pins, "
                   f"mean {statistics.fmean(arrivals):.1f} (limit {insertion_limit:.0f})")
    skew = latest[1] - earliest[1]
    checklist.item(f"{name}_skew", skew <= skew_limit,
                   f"{skew:.1f} ps, earliest {earliest[1]:.1f} at {earliest[0]} (limit {skew_limit:.0f})")


def measure(arguments, checklist):
    work_dir = Path(arguments.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    if arguments.arrivals:
        checklist.note(f"arrivals from {arguments.arrivals}, with no layout run")
        judge(arguments, checklist, read_arrivals(arguments.arrivals), [f"u_lane{index}" for index in range(8)])
        return
    lane_stage, lane_netlist, lane_spef, lane_routed = level_views(arguments.lane_dir, "ssa_lane", [], work_dir,
                                                                   checklist)
    if arguments.level == "ssa_lane":
        checklist.note("the lane alone, from its own ports: insertion is held to the specification's lane share")
        environment = {"OWN_TOP": "ssa_lane", "OWN_NETLISTS": str(lane_netlist), "OWN_SPEF": str(lane_spef),
                       "OWN_PARTITIONS": "", "OWN_PARTITION_SPEF": "",
                       "OWN_SDC": str(constraints_without_drivers(arguments.lane_sdc, work_dir))}
    else:
        lane_lef = need_file(Path(arguments.lane_dir) / "ssa_lane.lef", "lane LEF view")
        top_stage, top_netlist, top_spef, top_routed = level_views(arguments.top_dir, "ssa_top", [lane_lef],
                                                                   work_dir, checklist)
        top_netlist, top_spef, lanes = top_with_lanes(top_netlist, top_spef, work_dir, checklist)
        checklist.note(f"flat top from {top_stage} with {', '.join(lanes)} from the lane's {lane_stage}")
        if top_stage not in ("final", "5_route", "4_cts"):
            checklist.note(f"the top's {top_stage} database has no clock tree yet, so its trees are unbuffered nets")
        environment = {"OWN_TOP": "ssa_top", "OWN_NETLISTS": f"{top_netlist} {lane_netlist}",
                       "OWN_SPEF": str(top_spef), "OWN_PARTITIONS": " ".join(lanes),
                       "OWN_PARTITION_SPEF": str(lane_spef),
                       "OWN_SDC": str(constraints_without_drivers(arguments.top_sdc, work_dir))}

    # arrivals at one corner
    arrivals = work_dir / f"{arguments.level}_{arguments.corner.lower()}_arrivals.tsv"
    environment.update({"OWN_CORNER": arguments.corner, "OWN_ARRIVALS": str(arrivals)})
    run_layout(HERE / "clock_tree.tcl", environment, work_dir / f"{arguments.level}_clock_tree.log", checklist)
    judge(arguments, checklist, read_arrivals(arrivals), lanes if arguments.level == "ssa_top" else [])


def describe(checklist, registers):
    """Mean and latest arrival of each clock and of the partitions' clock pins, judging nothing."""
    for clock, pins in sorted(registers.items()):
        values = [arrival for _, arrival in pins if math.isfinite(arrival)]
        if clock != "pin" and values:
            checklist.note(f"{clock} register clock pins: mean {statistics.fmean(values):.1f}, "
                           f"latest {max(values):.1f} ps over {len(values)}")
    for kind in ("core_clk", "tx_clk", "rx_clk", "scan_clk"):
        pins = [arrival for pin, arrival in registers.get("pin", [])
                if pin.endswith(f"/{kind}") and math.isfinite(arrival)]
        if pins:
            checklist.note(f"partition {kind} pins: mean {statistics.fmean(pins):.1f}, earliest {min(pins):.1f}, "
                           f"latest {max(pins):.1f} ps over {len(pins)} pins")


def judge(arguments, checklist, registers, lanes):
    arrivals = arguments.arrivals or "the arrival table"

    # the limits are the slow corner's, so another corner is only described
    if arguments.corner != "SS":
        if not registers.get("core_clk"):
            raise CannotRun(f"no register of core_clk in {arrivals}")
        checklist.item(f"arrivals_{arguments.corner}", True, f"{len(registers)} clocks and pin groups read")
        describe(checklist, registers)
        return

    # registers of one clock
    def from_port(clock, predicate=lambda pin: True):
        if clock not in registers:
            raise CannotRun(f"no register of {clock} in {arrivals}")
        return [(pin, arrival) for pin, arrival in registers[clock] if predicate(pin)]

    # core_clk apart from the scheduled groups
    core = from_port("core_clk")
    if arguments.level == "ssa_top":
        groups = read_schedule(arguments.schedule, checklist)
    else:
        groups = []
        checklist.note("the clock schedule's groups are SRAMs of the top, so the lane has none")
    scheduled = {}
    for group in groups:
        members = [(pin, arrival) for pin, arrival in core
                   if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["patterns"])]
        scheduled.update(dict(members))
        group["members"] = members
    free = [(pin, arrival) for pin, arrival in core if pin not in scheduled]
    if arguments.level == "ssa_lane":
        judge_tree(checklist, "core_clk", free, LANE_SHARE["core_clk"], CORE_SKEW_LIMIT, "core_clk")
    else:
        judge_tree(checklist, "core_clk", free, CORE_INSERTION_LIMIT, CORE_SKEW_LIMIT, "core_clk")

    # each scheduled group against its record
    free_mean = statistics.fmean(arrival for _, arrival in free) if free else 0.0
    for group in groups:
        if not group["members"]:
            checklist.item(f"offset {group['name']}", False, f"{group['patterns']} match no core_clk register")
            continue
        measured = statistics.fmean(arrival for _, arrival in group["members"]) - free_mean
        checklist.item(f"offset {group['name']}",
                       abs(group["offset"]) <= OFFSET_LIMIT and abs(measured - group["offset"]) <= OFFSET_TOLERANCE,
                       f"{len(group['members'])} pins, {measured:+.1f} ps from the mean of the others, "
                       f"recorded {group['offset']:+.0f} (at most {OFFSET_LIMIT:.0f}, "
                       f"match within {OFFSET_TOLERANCE:.0f})")
        farthest = max(group["members"], key=lambda member: abs(member[1] - free_mean - group["offset"]))
        spread = farthest[1] - free_mean - group["offset"]
        checklist.item(f"offset {group['name']} pins", abs(spread) <= PIN_TOLERANCE,
                       f"farthest pin {farthest[0]} at {spread:+.1f} ps from the recorded offset "
                       f"(within {PIN_TOLERANCE:.0f})")

    # lane clocks, pooled over the lanes
    if arguments.level == "ssa_lane":
        for clock in ("rx_clk", "tx_clk"):
            judge_tree(checklist, clock, from_port(clock), LANE_SHARE[clock], LANE_SKEW_LIMIT, clock)
    else:
        in_lane = lambda pin: any(pin.startswith(f"{lane}/") for lane in lanes)
        judge_tree(checklist, "tx_clk", from_port("tx_clk", in_lane), LANE_INSERTION_LIMIT, LANE_SKEW_LIMIT,
                   "tx_clk")
        receive = []
        for index, lane in enumerate(lanes):
            receive += from_port(f"rx_clk_{index}", lambda pin, lane=lane: pin.startswith(f"{lane}/"))
        judge_tree(checklist, "rx_clk", receive, LANE_INSERTION_LIMIT, LANE_SKEW_LIMIT, "each rx_clk_<k>")

    # partition clock pins, for the integration notes
    describe(checklist, registers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ssa_lane", "ssa_top"])
    parser.add_argument("--lane-dir", default="build/lane")
    parser.add_argument("--top-dir", default="build/top")
    parser.add_argument("--lane-sdc", default="constraints/ssa_lane_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/ssa_top_func.sdc")
    parser.add_argument("--schedule", default="doc/clock_schedule.rst")
    parser.add_argument("--work-dir", default="build/own/clock_tree")
    parser.add_argument("--arrivals", help="judge this arrival table instead of timing the layout")
    parser.add_argument("--corner", default="SS", choices=["SS", "FF"],
                        help="corner of the arrivals; the limits are the slow corner's")
    arguments = parser.parse_args()
    run_checks(f"clock tree {arguments.level}", lambda checklist: measure(arguments, checklist))


if __name__ == "__main__":
    main()
