#!/usr/bin/env python3
"""Lane Liberty views against the routed lane's own port timing"""

import argparse
import fnmatch
import re
from pathlib import Path

from checklist import CannotRun, need_file, run_checks
from clock_tree import constraints_without_drivers
import views
from views import HERE, run_layout

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The view and the routed lane are timed by the same timer on the same
# parasitics. A view may be optimistic by at most 5 ps, which is under the
# 8 ps hold uncertainty and about 1% of the lane's clock-to-output, so a view
# inside it cannot move a port path by more than the margin that the top
# keeps. It may be pessimistic by up to 50 ps, because the view splits the
# clock latency from the data path: a port fed from many registers (rxq_data
# from every receive FIFO entry) gets the earliest clock with the shortest
# data path, which no single path has. That only makes the top's checks
# harder, and 50 ps still fails a view taken from another layout.
OPTIMISM_PS = 5.0
PESSIMISM_PS = 50.0

# Liberty groups of each figure: timing type, and whether its times are early
STA_FIGURES = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
               "max": ("rising_edge", False), "min": ("rising_edge", True)}
TABLES = {"setup": "constraint", "hold": "constraint", "max": "cell", "min": "cell"}
# sign that makes a view's error positive where it is pessimistic
PESSIMISTIC = {"setup": 1.0, "hold": 1.0, "max": 1.0, "min": -1.0}

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<name>\w+)\s*:\s*(?P<value>[^;]*?)\s*;)
  | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;)
  | (?P<space>\s+)
""", re.VERBOSE)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    """The library group of a Liberty file as a tree of groups."""
    text = need_file(path, "Liberty view").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", str(path))
    stack = [root]
    position = 0
    while position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if token is None:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unparsed Liberty text {text[position:position + 60]!r}")
        position = token.end()
        if token.group("open"):
            group = Group(token.group("group"), token.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
        elif token.group("simple"):
            stack[-1].attributes[token.group("name")] = token.group("value").strip('"')
        elif token.group("complex"):
            stack[-1].attributes[token.group("complex_name")] = token.group("complex_args")
    if len(stack) != 1 or not root.find("library"):
        raise CannotRun(f"{path}: no complete library group")
    return root.find("library")[0]


def numbers(text):
    try:
        return [[float(number) for number in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
    except ValueError:
        raise CannotRun(f"unparsed Liberty numbers {text[:60]!r}")


def interpolate(axis, position):
    """Index below and fraction towards the next point, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    below = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= position) - 1))
    return below, (position - axis[below]) / (axis[below + 1] - axis[below])


class Table:
    """One lookup table, with the axes of its template unless it gives its own."""

    def __init__(self, group, templates, where):
        if group.name not in templates and group.name != "scalar":
            raise CannotRun(f"{where}: table {group.kind} uses unknown template {group.name}")
        template = templates.get(group.name, Group("lu_table_template", "scalar"))
        self.variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        self.axes = []
        for index in (1, 2):
            source = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
            if self.variables[index - 1] and source:
                self.axes.append(numbers(source)[0])
        if "values" not in group.attributes:
            raise CannotRun(f"{where}: table {group.kind} has no values")
        self.values = numbers(group.attributes["values"])
        shape = [len(self.values), len(self.values[0])]
        if len(self.axes) == 1:
            self.values = [[value] for value in self.values[0]] if shape[0] == 1 else self.values
        if [len(axis) for axis in self.axes] != [len(self.values), len(self.values[0])][:len(self.axes)]:
            raise CannotRun(f"{where}: table {group.kind} does not fit its axes")

    def lookup(self, conditions):
        positions = [conditions[variable] for variable in self.variables if variable]
        if not self.axes:
            return self.values[0][0]
        row, row_fraction = interpolate(self.axes[0], positions[0])
        column, column_fraction = (0, 0.0) if len(self.axes) == 1 else interpolate(self.axes[1], positions[1])

        def value(index, other):
            return self.values[index][min(other, len(self.values[index]) - 1)]

        low = value(row, column) + column_fraction * (value(row, column + 1) - value(row, column))
        if len(self.axes) == 1:
            high = value(row + 1, 0)
            return low + row_fraction * (high - low)
        high = value(row + 1, column) + column_fraction * (value(row + 1, column + 1) - value(row + 1, column))
        return low + row_fraction * (high - low)


def liberty_figures(path, conditions):
    """Figures of the view keyed as the port timing table is: (port, clock, figure, edge)."""
    library = parse_liberty(path)
    templates = {template.name: template for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, not one")
    figures = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for bus in cells[0].find("bus"):
        if bus.find("timing"):
            raise CannotRun(f"{path}: bus {bus.name} holds timing of its own, which this check does not read")
    for pin in pins:
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            timing_type = timing.attributes.get("timing_type")
            early = "sdf_cond" in timing.attributes
            for figure, (wanted_type, wanted_early) in STA_FIGURES.items():
                if timing_type != wanted_type or early != wanted_early:
                    continue
                for edge in ("rise", "fall"):
                    kind = f"{edge}_constraint" if TABLES[figure] == "constraint" else f"cell_{edge}"
                    groups = timing.find(kind)
                    if not groups:
                        continue
                    if len(groups) > 1:
                        raise CannotRun(f"{path}: {pin.name} {timing_type} to {clock} has {len(groups)} {kind}")
                    table = Table(groups[0], templates, f"{path}: {pin.name}")
                    figures[(pin.name, clock, figure, edge)] = table.lookup(conditions)
    if not figures:
        raise CannotRun(f"{path}: no setup, hold or clock-to-output arcs")
    return figures


def read_port_table(path):
    figures = {}
    for number, line in enumerate(need_file(path, "port timing table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in STA_FIGURES or fields[3] not in ("rise", "fall"):
            raise CannotRun(f"{path}:{number}: unparsed line {line[:80]}")
        try:
            figures[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            raise CannotRun(f"{path}:{number}: no figure in {fields[4]!r}")
    if not figures:
        raise CannotRun(f"{path} holds no port figures")
    return figures


def sdc_load(sdc):
    """The output load that the constraints set, in fF."""
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", need_file(sdc, "constraints").read_text(), re.M)
    if len(loads) != 1:
        raise CannotRun(f"{sdc}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def ports_left_out(sdc):
    """Port patterns that the constraints hold constant or name in a path exception."""
    statements = []
    for line in need_file(sdc, "constraints").read_text().splitlines():
        if statements and statements[-1].endswith("\\"):
            statements[-1] = statements[-1][:-1] + " " + line.strip()
        else:
            statements.append(line.strip())
    port_sets = {}
    patterns = set()
    for statement in statements:
        found = re.match(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]", statement)
        if found:
            port_sets[found.group(1)] = found.group(2).strip("{}").split()
            continue
        if not re.match(r"^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis)\b",
                        statement):
            continue
        for names in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", statement):
            patterns.update(names.strip("{}").split())
        # A delay value may be one of the grade's figures (constraints/ssa_grade.tcl).
        statement = re.sub(r"^(set_max_delay|set_min_delay)\s+\$core_\w+", r"\1 0", statement)
        for variable in re.findall(r"\$(\w+)", statement):
            if variable not in port_sets:
                raise CannotRun(f"{sdc}: ${variable} in an exception is no port set")
            patterns.update(port_sets[variable])
    return sorted(patterns)


def judge_corner(checklist, view, measured, conditions, corner, left_out):
    expected = liberty_figures(view, conditions)
    # An SDC pattern's brackets are the bus index, not a character class.
    left_out = [pattern.replace("[", "[[]").replace("*]", "*[]]") for pattern in left_out]
    skipped = {key for key in set(measured) | set(expected)
               if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in left_out)}
    measured = {key: value for key, value in measured.items() if key not in skipped}
    expected = {key: value for key, value in expected.items() if key not in skipped}
    clocks = sorted({key[1] for key in measured})
    checklist.step(f"{view.name}: {len(expected)} arcs in the view, {len(measured)} port figures from the layout, "
                   f"clocks {' '.join(clocks)}")
    for figure in STA_FIGURES:
        pairs = [(key, measured[key], expected[key]) for key in measured if key[2] == figure and key in expected]
        missing = sorted(key for key in measured if key[2] == figure and key not in expected)
        extra = sorted(key for key in expected if key[2] == figure and key not in measured)
        if not pairs:
            checklist.item(f"{corner} {figure}", False, "no arc of the view matched a port figure")
            continue
        errors = [(PESSIMISTIC[figure] * (view_value - layout_value), key, view_value, layout_value)
                  for key, layout_value, view_value in pairs]
        optimistic = min(errors, key=lambda error: error[0])
        pessimistic = max(errors, key=lambda error: error[0])
        outside = [error for error in errors if not -OPTIMISM_PS <= error[0] <= PESSIMISM_PS]

        def where(error):
            return (f"{error[1][0]} {error[1][3]} to {error[1][1]} (view {error[2]:.1f}, layout {error[3]:.1f})")

        detail = (f"{len(pairs)} arcs, {len(outside)} outside {OPTIMISM_PS:.0f} ps optimistic or {PESSIMISM_PS:.0f} ps "
                  f"pessimistic; most optimistic {max(0.0, -optimistic[0]):.1f} ps at {where(optimistic)}, "
                  f"most pessimistic {max(0.0, pessimistic[0]):.1f} ps at {where(pessimistic)}")
        if missing:
            detail += f"; {len(missing)} port figures without an arc, first {' '.join(missing[0])}"
        if extra:
            detail += f"; {len(extra)} arcs without a port path, first {' '.join(extra[0])}"
        checklist.item(f"{corner} {figure}", not outside and not missing, detail)


def check(arguments, checklist):
    views = Path(arguments.views)
    work_dir = Path(arguments.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                  "total_output_net_capacitance": sdc_load(arguments.sdc)}
    checklist.note(f"ports undriven, so port slews are 0; outputs loaded with "
                   f"{conditions['total_output_net_capacitance']} fF as the constraints set")
    left_out = ports_left_out(arguments.sdc)
    checklist.note(f"not compared: ports held constant or under path exceptions ({' '.join(left_out)}), whose "
                   f"figures are bounds rather than port timing; clock uncertainty left out on both sides, and "
                   f"clock-to-output compared without derates, as the top applies both to the view")
    for view_name in arguments.corners:
        corner = CORNERS[view_name]
        view = need_file(views / f"ssa_lane_{view_name}.lib", f"{view_name} Liberty view")
        if arguments.port_tables:
            table = Path(arguments.port_tables) / f"{view_name}.tsv"
            checklist.note(f"port figures from {table}, with no layout run")
        else:
            database = need_file(arguments.database, "routed lane database")
            spef = need_file(arguments.spef, "routed lane parasitics")
            clocks = sorted({key[1] for key in liberty_figures(view, conditions)})
            table = work_dir / f"ssa_lane_{view_name}.tsv"
            run_layout(HERE / "check_lane_views.tcl",
                       {"OWN_CORNER": corner, "OWN_DB": str(database), "OWN_SPEF": str(spef),
                        "OWN_SDC": str(constraints_without_drivers(arguments.sdc, work_dir)),
                        "OWN_CLOCKS": " ".join(clocks), "OWN_TABLE": str(table), "BUILD_DIR": str(work_dir)},
                       work_dir / f"ssa_lane_{view_name}.log", checklist)
        judge_corner(checklist, view, read_port_table(table), conditions, corner, left_out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default="build/handoff/ssa_lane/ssa_lane.odb")
    parser.add_argument("--spef", default="build/handoff/ssa_lane/ssa_lane.spef")
    parser.add_argument("--views", default="build/handoff/ssa_lane", help="folder of ssa_lane_<corner>.lib")
    parser.add_argument("--sdc", default="constraints/ssa_lane_func.sdc")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--work-dir", default="build/own/check_lane_views")
    parser.add_argument("--port-tables", help="judge <corner>.tsv tables here instead of timing the layout")
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()
    views.LAYOUT_THREADS = arguments.threads
    run_checks("lane views", lambda checklist: check(arguments, checklist))


if __name__ == "__main__":
    main()
