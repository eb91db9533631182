#!/usr/bin/env python3
"""Run both testbenches, and the top's receive credit run with its FIFO probe, with the word FIFO depth at each end of its range."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEPTHS = [6, 7, 24, 26]
LEVELS = ["ssa_lane", "ssa_top"]
CREDIT_DEPTHS = [6, 26]
CREDIT_BENCH = "tb/ssa_top_credit_tb.sv"
DEPTH_LINE = re.compile(r"^(\s*parameter\s+int\s+WORD_FIFO_DEPTH\s*=\s*)(\d+)(\s*;)", re.MULTILINE)

# The kit's clock gate model drives its latch through timing-check signals that Verilator leaves
# undriven, so the benches build against this behavioural latch and AND instead, with the clock
# mux's inverter and AO22 beside it.
CELL_MODELS = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module INVx2_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""


def set_depth(package_text, depth):
    matches = DEPTH_LINE.findall(package_text)
    if len(matches) != 1:
        raise ValueError(f"expected one WORD_FIFO_DEPTH parameter, found {len(matches)}")
    edited = DEPTH_LINE.sub(lambda m: f"{m.group(1)}{depth}{m.group(3)}", package_text)
    found = DEPTH_LINE.findall(edited)
    if len(found) != 1 or int(found[0][1]) != depth:
        raise ValueError(f"WORD_FIFO_DEPTH did not change to {depth}")
    return edited


def copy_sources(design, folder, package, depth, rtl_root=ROOT):
    # copy every source, with the package edited
    copies = []
    for name in design["files"] + design["bench"]["files"]:
        source = (rtl_root if name in design["files"] else ROOT) / name
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.resolve() == (rtl_root / package.relative_to(ROOT)).resolve():
            target.write_text(set_depth(source.read_text(), depth))
        else:
            shutil.copyfile(source, target)
        copies.append(target)
    edited = folder / package.relative_to(ROOT)
    if not edited.exists() or DEPTH_LINE.search(edited.read_text()).group(2) != str(depth):
        raise ValueError(f"the package {package} is not among the design's files")
    return copies


def credit_design(design):
    # the top bench's credit run, wrapped by the probe that reads the FIFO fill inside the design
    bench = dict(design["bench"])
    bench["files"] = bench["files"] + [CREDIT_BENCH]
    bench["top"] = "ssa_top_credit_tb"
    bench["plusargs"] = ["+test=credit"]
    return dict(design, bench=bench)


def build(design, folder, copies, jobs):
    cells = folder / "cell_models.v"
    cells.write_text(CELL_MODELS)
    flow_home = Path("/opt/orfs/flow/platforms/asap7/verilog")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-j", str(jobs),
               "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"), "-o", "bench",
               "-y", str(ROOT / "sim"), "-y", str(flow_home), "+libext+.v+.sv"]
    command += [str(path) for path in copies] + [str(cells)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def run(folder, plusargs, period):
    command = [str(folder / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}"]
    log = folder / (plusargs.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return False, "timed out", []
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    # the credit probe prints its figures after the verdict
    verdicts = [line for line in lines if not line.startswith("FIGURE ")]
    last = verdicts[-1] if verdicts else ""
    passed = (result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
              and "%Error" not in result.stdout + result.stderr)
    figures = [line for line in lines if line.startswith("FIGURE ")]
    return passed, last, figures


def run_level(name, design, depths, arguments, show_figures):
    # build and run one bench at each depth, and count the failures
    failures = 0
    period = design["clocks"][0]["period_ns"]
    for depth in depths:
        folder = arguments.out / str(depth) / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            copies = copy_sources(design, folder, arguments.package.resolve(), depth, arguments.rtl.resolve())
        except (ValueError, OSError, AttributeError) as error:
            print(f"FAIL {name} depth {depth}: {error}", flush=True)
            failures += 1
            continue
        print(f"building {name} at depth {depth}", flush=True)
        if not build(design, folder, copies, arguments.jobs):
            print(f"FAIL {name} depth {depth}: the build failed, see {folder / 'build.log'}", flush=True)
            failures += 1
            continue
        for plusargs in design["bench"]["plusargs"]:
            passed, last, figures = run(folder, plusargs, period)
            for line in figures if show_figures else []:
                print(f"  depth {depth} {line}", flush=True)
            print(f"{'PASS' if passed else 'FAIL'} {name} depth {depth} {plusargs}: {last}", flush=True)
            failures += 0 if passed else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=DEPTHS)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--designs", type=Path, default=ROOT / "designs")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl/common/ssa_pkg.sv")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--credit", action="store_true",
                        help="run only the directed receive credit bench of the top, at depths 6 and 26")
    parser.add_argument("--no-credit", action="store_true", help="leave the directed receive credit bench out")
    parser.add_argument("--rtl", type=Path, default=ROOT,
                        help="folder that holds rtl/, for a run against a copy of the RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "depths")
    arguments = parser.parse_args()

    failures = 0
    for level in [] if arguments.credit else arguments.levels:
        design_file = arguments.designs / f"{level}.json"
        if not design_file.exists():
            print(f"FAIL {level}: {design_file} is missing", flush=True)
            failures += 1
            continue
        design = json.loads(design_file.read_text())
        failures += run_level(level, design, arguments.depths, arguments, False)

    # the credit bench runs at the two ends of the range, where the FIFO is shortest and longest
    if not arguments.no_credit:
        design_file = arguments.designs / "ssa_top.json"
        if design_file.exists():
            depths = CREDIT_DEPTHS if arguments.depths == DEPTHS else arguments.depths
            design = credit_design(json.loads(design_file.read_text()))
            failures += run_level("ssa_top_credit", design, depths, arguments, True)
        else:
            print(f"FAIL ssa_top_credit: {design_file} is missing", flush=True)
            failures += 1

    print(f"{failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
