#!/usr/bin/env python3
"""Hold class table on its test case"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "hold_classes.tcl"
NETLIST = CASES / "hold_classes_case.v"
REFERENCE = CASES / "hold_classes_case.hold_cells.txt"

EXPECTED_ROWS = {
    "sram_inputs": (1, "0.09"),
    "scan_shift": (3, "0.22"),
    "boundary": (2, "0.12"),
    "crossing": (2, "0.13"),
    "other": (1, "0.06"),
    "total": (9, "0.61"),
}

EXPECTED_CELLS = {
    "hold1": "scan_shift",
    "hold2": "boundary",
    "hold3": "crossing",
    "hold4": "crossing",
    "hold5": "other",
    "hold6": "sram_inputs",
    "hold7": "scan_shift",
    "hold8": "scan_shift",
    "hold9": "boundary",
}

# A hold cell that gets a class outside the table must stop the report.
UNCLASSIFIED_WRAPPER = """\
source {root}/flow/common.tcl
source {script}
read_views SS
read_verilog {netlist}
link_design hold_case
read_constraints
rename hold_cell_class hold_cell_class_checked
proc hold_cell_class {{inst}} {{
  if {{[$inst getName] eq "hold5"}} {{
    return {{unknown - -}}
  }}
  hold_cell_class_checked $inst
}}
if {{[catch {{report_hold_classes case {reference}}} message]}} {{
  puts "flow: hold classes FAIL: $message"
  exit 1
}}
"""


def run_layout(work_dir, script, reference=None):
    """One run of the layout tool on the case netlist; returns its exit code and output."""
    environment = dict(os.environ)
    environment.update({
        "BUILD_DIR": str(work_dir),
        "FLOW_SDC": str(CASES / "hold_classes_case.sdc"),
        "PLATFORM_DIR": environment.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
        "LAYOUT_HOOKS": "",
    })
    for key in ("HOLD_CLASSES_DB", "HOLD_CLASSES_TOP", "HOLD_CLASSES_STAGE", "HOLD_CLASSES_REFERENCE"):
        environment.pop(key, None)
    if reference is not None:
        environment.update({
            "HOLD_CLASSES_DB": str(NETLIST),
            "HOLD_CLASSES_TOP": "hold_case",
            "HOLD_CLASSES_STAGE": "case",
            "HOLD_CLASSES_REFERENCE": str(reference),
        })
    tool = environment.get("LAYOUT_TOOL")
    if not tool:
        raise SystemExit("hold classes: LAYOUT_TOOL is not set; run this through make, whose tool include names it")
    result = subprocess.run([tool, "-exit", "-no_splash", "-threads", "1", str(script)], cwd=ROOT,
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("flow:")]
    for line in lines:
        print(f"    {line}")
    return result.returncode, "\n".join(lines)


def read_table(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and fields[0] != "class":
            rows[fields[0]] = (int(fields[1]), fields[2])
    return rows


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        cells[fields[0]] = fields[2]
    return cells


def write_reference(path, **changes):
    figures = dict(line.split() for line in REFERENCE.read_text().splitlines() if line.strip())
    figures.update(changes)
    path.write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
    return path


def check_good_case(work_dir):
    status, output = run_layout(work_dir, SCRIPT, REFERENCE)
    misses = []
    if status != 0:
        misses.append(f"exit {status} on a good reference")
    table = work_dir / "reports" / "case.hold_classes.txt"
    listing = work_dir / "reports" / "case.hold_classes.cells.txt"
    if not table.exists() or not listing.exists():
        return misses + ["no table written"]
    rows = read_table(table)
    for name, expected in EXPECTED_ROWS.items():
        if rows.get(name) != expected:
            misses.append(f"row {name} is {rows.get(name)}, expected {expected}")
    cells = read_cells(listing)
    for name, expected in EXPECTED_CELLS.items():
        if cells.get(name) != expected:
            misses.append(f"{name} is {cells.get(name)}, expected {expected}")
    if "add up to" not in output:
        misses.append("no line saying the total adds up")
    return misses


def check_failing_case(work_dir, script, reference, message):
    status, output = run_layout(work_dir, script, reference)
    misses = []
    if status == 0:
        misses.append("passed, but must fail")
    if message not in output:
        misses.append(f"no '{message}' in the output")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work-dir", type=Path, required=True)
    arguments = parser.parse_args()
    work_dir = arguments.work_dir.resolve()
    work_dir.mkdir(parents=True, exist_ok=True)

    # set up the failing inputs
    wrapper = work_dir / "unclassified.tcl"
    wrapper.write_text(UNCLASSIFIED_WRAPPER.format(root=ROOT, script=SCRIPT, netlist=NETLIST, reference=REFERENCE))
    cases = [
        ("good reference", lambda folder: check_good_case(folder)),
        ("one cell fewer in the reference", lambda folder: check_failing_case(
            folder, SCRIPT, write_reference(folder / "fewer.txt", hold_cells="8"),
            "total cells 9, but fewer.txt gives 8")),
        ("less area in the reference", lambda folder: check_failing_case(
            folder, SCRIPT, write_reference(folder / "area.txt", hold_area_um2="0.57", hold_area_pct="17.07"),
            "total area_um2 0.61, but area.txt gives 0.57")),
        ("no reference", lambda folder: check_failing_case(
            folder, SCRIPT, folder / "missing.txt", "no hold cell report")),
        ("a cell without a class", lambda folder: check_failing_case(
            folder, wrapper, None, "hold cell hold5 has no known class")),
    ]

    # run each case in a folder of its own
    failed = 0
    for index, (name, check) in enumerate(cases):
        print(f"hold classes test: {name}")
        folder = work_dir / f"case{index}"
        folder.mkdir(exist_ok=True)
        misses = check(folder)
        for miss in misses:
            print(f"    miss: {miss}")
        print(f"{'FAIL' if misses else 'pass'}  {name}")
        failed += bool(misses)
    print(f"hold classes test: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
