#!/usr/bin/env python3
"""Flat timing of the top with every lane's netlist and parasitics"""

import argparse
import re
from pathlib import Path

from checklist import CannotRun, need_file, read_pending, run_checks
from views import HERE, level_views, run_layout, top_with_lanes

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
EXCEPTION = re.compile(r"^(set_max_delay|set_false_path)\b(.*)$")
OBJECT = re.compile(r"-(from|to)\s+(\[get_(clocks|ports)\s+(\{[^}]*\}|\S+?)\]|\$(\w+))")
PORT_SET = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]$")
GRADE_FILE = "constraints/ssa_grade.tcl"
GRADE_CONDITION = re.compile(r"^if\s+\{!?\$core_\w+\}\s+\{$")


def lane_clock(name, lane):
    return f"rx_clk_{lane}" if name == "rx_clk" else name


def lane_exceptions(sdc, lanes, path):
    """The lane's exceptions under each lane instance, in flat names.

    A crossing between two lane clocks is bounded from the launching
    registers to the capturing registers of that lane alone, and an
    exception on a lane port goes through that lane's pin.
    """
    statements = []
    for line in need_file(sdc, "lane constraints").read_text().splitlines():
        line = line.strip()
        if statements and statements[-1].endswith("\\"):
            statements[-1] = statements[-1][:-1] + " " + line
        elif line and not line.startswith("#"):
            statements.append(line)
    port_sets = {}
    # The grade's figures (constraints/ssa_grade.tcl), and the grade's
    # conditions around exceptions, stay as they are in the copy.
    lines = [f"source {GRADE_FILE}"]
    for statement in statements:
        found = PORT_SET.match(statement)
        if found:
            port_sets[found.group(1)] = found.group(2).strip("{}").split()
            continue
        if GRADE_CONDITION.match(statement) or statement == "}":
            lines.append(statement)
            continue
        found = EXCEPTION.match(statement)
        if found is None:
            continue
        options = OBJECT.sub("", found.group(2)).split()
        ends = {}
        for side, _, kind, names, variable in OBJECT.findall(found.group(2)):
            if variable:
                if variable not in port_sets:
                    raise CannotRun(f"{sdc}: ${variable} is no port set")
                kind, names = "ports", port_sets[variable]
            else:
                names = names.strip("{}").split()
            ends[side] = (kind, names)
        if not ends:
            raise CannotRun(f"{sdc}: exception without -from or -to: {statement[:80]}")
        for lane, instance in enumerate(lanes):
            targets = []
            for side, (kind, names) in ends.items():
                if kind == "clocks":
                    clocks = " ".join(lane_clock(name, lane) for name in names)
                    targets.append(f"-{side} [lane_registers {instance} {{{clocks}}}]")
                else:
                    pins = " ".join(f"{instance}/{name}" for name in names)
                    targets.append(f"-through [get_pins {{{pins}}}]")
            lines.append(" ".join([found.group(1)] + options + targets))
    Path(path).write_text("\n".join(lines) + "\n")
    return sum(1 for line in lines if EXCEPTION.match(line)) // len(lanes)


def read_slacks(path):
    slacks = []
    for number, line in enumerate(need_file(path, "slack table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold", "recovery", "removal"):
            raise CannotRun(f"{path}:{number}: unparsed line {line[:80]}")
        try:
            worst = None if fields[2] == "none" else float(fields[2])
            total = float(fields[3])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed slack {line[:80]}")
        slacks.append((fields[0], fields[1], worst, total))
    if not slacks:
        raise CannotRun(f"{path} lists no clock")
    return slacks


def measure(arguments, checklist):
    work_dir = Path(arguments.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    pending = read_pending(arguments.pending)

    if arguments.tables:
        checklist.note(f"slack tables from {arguments.tables}, with no layout run")
        for mode in MODES:
            for corner in CORNERS:
                run = f"{mode}_{corner.lower()}"
                judge(checklist, pending, arguments.pending, run, read_slacks(Path(arguments.tables) / f"flat_{run}.tsv"))
        return

    # views of both levels
    lane_stage, lane_netlist, lane_spef, _ = level_views(arguments.lane_dir, "ssa_lane", [], work_dir, checklist)
    lane_lef = need_file(Path(arguments.lane_dir) / "ssa_lane.lef", "lane LEF view")
    top_stage, top_netlist, top_spef, _ = level_views(arguments.top_dir, "ssa_top", [lane_lef], work_dir, checklist)
    top_netlist, top_spef, lanes = top_with_lanes(top_netlist, top_spef, work_dir, checklist)
    checklist.note(f"top from {top_stage}, lanes from {lane_stage}")

    # one session for each mode and corner
    for mode in MODES:
        sdc = need_file(Path(arguments.constraints) / f"ssa_top_{mode}.sdc", f"{mode} constraints")
        exceptions = work_dir / f"lane_exceptions_{mode}.sdc"
        count = lane_exceptions(Path(arguments.constraints) / f"ssa_lane_{mode}.sdc", lanes, exceptions)
        checklist.note(f"{mode}: {count} lane exceptions applied under each of {len(lanes)} lanes, in {exceptions}")
        for corner in CORNERS:
            run = f"{mode}_{corner.lower()}"
            slacks_file = work_dir / f"flat_{run}.tsv"
            run_layout(HERE / "flat_timing.tcl",
                       {"OWN_TOP": "ssa_top", "OWN_NETLISTS": f"{top_netlist} {lane_netlist}",
                        "OWN_SPEF": str(top_spef), "OWN_PARTITIONS": " ".join(lanes),
                        "OWN_PARTITION_SPEF": str(lane_spef), "OWN_SDC": str(sdc),
                        "OWN_LANE_EXCEPTIONS": str(exceptions), "OWN_CORNER": corner,
                        "OWN_SLACKS": str(slacks_file), "OWN_PATHS": str(work_dir / f"flat_{run}_paths.txt")},
                       work_dir / f"flat_{run}.log", checklist)
            judge(checklist, pending, arguments.pending, run, read_slacks(slacks_file))


def judge(checklist, pending, pending_file, run, slacks):
    # every clock's setup and hold, and the asynchronous group's recovery and removal
    judged = {}
    for check in ("setup", "hold", "recovery", "removal"):
        rows = [row for row in slacks if row[1] == check and row[0] != "*" and row[2] is not None]
        if not rows:
            if check in ("setup", "hold"):
                checklist.item(f"flat_{run}_{check}", False, "no timed path")
            else:
                checklist.note(f"{run}: no {check} check in the asynchronous group")
            continue
        for clock, _, worst, total in rows:
            print(f"      {run} {check:8} {clock:12} wns {worst:9.1f} ps  tns {total:11.1f} ps")
        clock, _, worst, _ = min(rows, key=lambda row: row[2])
        judged.setdefault("setup" if check in ("setup", "recovery") else "hold", []).append(worst)
        total = sum(row[3] for row in rows)
        key = f"flat_{run}_{check}"
        detail = f"worst {worst:.1f} ps on {clock}, total {total:.1f} ps"
        if worst >= 0 and key in pending:
            checklist.item(key, False, f"{detail} is met, so {key} must leave {pending_file}")
        elif worst < 0 and key in pending:
            checklist.item(key, True, f"{detail}, open as listed in {pending_file}")
        else:
            checklist.item(key, worst >= 0, detail)

    # a path group that the rows above leave out fails
    for check in ("setup", "hold"):
        overall = [row for row in slacks if row[0] == "*" and row[1] == check]
        if len(overall) != 1:
            raise CannotRun(f"{run}: no worst slack over all path groups for {check}")
        worst = overall[0][2]
        found = min(judged.get(check, []), default=None)
        covered = worst is None or (found is not None and worst >= found - 0.05)
        checklist.item(f"flat_{run}_{check}_groups", covered,
                       f"worst over all path groups {worst if worst is None else f'{worst:.1f} ps'}, "
                       f"judged above {found if found is None else f'{found:.1f} ps'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-dir", default="build/lane")
    parser.add_argument("--top-dir", default="build/top")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work-dir", default="build/own/flat_timing")
    parser.add_argument("--tables", help="judge the slack tables in this folder instead of timing the layout")
    arguments = parser.parse_args()
    run_checks("flat timing ssa_top", lambda checklist: measure(arguments, checklist))


if __name__ == "__main__":
    main()
