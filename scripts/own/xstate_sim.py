#!/usr/bin/env python3
"""Four-state simulation of a level from reset with random legal inputs"""

import argparse
import json
import os
import re
import subprocess
from pathlib import Path

from checklist import PLATFORM_DIR, CannotRun, need_file, run_checks
from views import LANE_COUNT, lane_instances

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CELL_MODELS = PLATFORM_DIR / "verilog" / "stdcell"
MACRO_MODELS = [PLATFORM_DIR / "verilog" / "fakeram_256x64.v", ROOT / "sim" / "fakeram7_128x64.v"]
LANE_CONTROLS = ["rxq_ready", "txq_valid", "rx_credit_count", "tx_complete_count", "tx_pending_count", "close_ack"]
RESULT = re.compile(r"^xstate: (pass|FAIL) (\S+)(.*)$")


def cell_models(work_dir):
    """The kit's RVT cell models, with copies renamed for the LVT and SLVT cells."""
    models = []
    for model in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = model.read_text()
        models.append(model)
        for vt in ("L", "SL"):
            copy = Path(work_dir) / model.name.replace("_RVT_", f"_{vt}VT_")
            copy.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}("))
            models.append(copy)
    if not models:
        raise CannotRun(f"no cell models in {CELL_MODELS}")
    return models


def file_list(arguments, work_dir):
    """Sources of the run and the lane paths that its checks name."""
    design_file = ROOT / (arguments.design or f"designs/{arguments.level}.json")
    design = json.loads(need_file(design_file, "design description").read_text())
    lines = []
    lanes = [f"u_lane{index}" for index in range(LANE_COUNT)]
    if arguments.netlist:
        lines += [f"-v {model}" for model in cell_models(work_dir)]
        lines += [str(need_file(model, "macro model")) for model in MACRO_MODELS]
        if arguments.level == "ssa_top":
            top = need_file(arguments.top_netlist, "top netlist")
            lanes = lane_instances(top)
            lines.append(str(top.resolve()))
        lines.append(str(need_file(arguments.lane_netlist, "lane netlist").resolve()))
    else:
        # The RTL instantiates the clock gates and the clock muxes' cells.
        lines += [f"-v {model}" for model in cell_models(work_dir)]
        if arguments.level == "ssa_top":
            lines += [str(need_file(model, "macro model")) for model in MACRO_MODELS]
        lines += [str(need_file(ROOT / source, "RTL source")) for source in design["files"]]

    # checks on the top's controls into each lane
    checks = []
    if arguments.level == "ssa_top":
        for index, lane in enumerate(lanes):
            path = f"dut.\\{lane} " if not re.fullmatch(r"\w+", lane) else f"dut.{lane}"
            for signal in LANE_CONTROLS:
                checks.append(f'check("lane{index}.{signal}", $isunknown({path}.{signal}));')
    (Path(work_dir) / "own_xstate_lane_checks.svh").write_text("\n".join(checks) + "\n")
    harness = HERE / ("xstate_lane_tb.sv" if arguments.level == "ssa_lane" else "xstate_top_tb.sv")
    lines += [f"+incdir+{HERE}", f"+incdir+{work_dir}", str(harness)]
    listing = Path(work_dir) / "sources.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def measure(arguments, checklist):
    view = "netlist" if arguments.netlist else "RTL"
    work_dir = (Path(arguments.work_dir) / f"{arguments.level}_{view.lower()}").resolve()
    work_dir.mkdir(parents=True, exist_ok=True)
    listing = file_list(arguments, work_dir)
    top = "own_xstate_lane_tb" if arguments.level == "ssa_lane" else "own_xstate_top_tb"

    # run the simulator
    command = ["bash", str(ROOT / "tools" / "simulate.sh"), str(listing), top, str(arguments.seed)]
    if arguments.netlist:
        command.append("gate")
    if not os.environ.get("SIM_TOOL"):
        raise CannotRun("SIM_TOOL is not set; the make include of the tools sets it")
    checklist.step(f"simulating the {view} of {arguments.level}, seed {arguments.seed}, log {work_dir}/sim.log")
    results = 0
    with open(work_dir / "sim.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            result = RESULT.match(line.strip())
            if result:
                checklist.item(result.group(2), result.group(1) == "pass", f"{view}{result.group(3) or ' known'}")
                results += 1
            elif line.startswith("xstate:"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    if status != 0:
        raise CannotRun(f"the simulation ended with exit code {status}; see {work_dir}/sim.log")
    if results == 0:
        raise CannotRun(f"the simulation printed no result; see {work_dir}/sim.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ssa_lane", "ssa_top"])
    parser.add_argument("--netlist", action="store_true", help="simulate the synthesized netlist instead of the RTL")
    parser.add_argument("--lane-netlist", default="build/lane/synth.v")
    parser.add_argument("--top-netlist", default="build/top/synth.v")
    parser.add_argument("--design", help="design description whose RTL is simulated, from the project's root")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work-dir", default="build/own/xstate")
    arguments = parser.parse_args()
    run_checks(f"four-state {arguments.level}", lambda checklist: measure(arguments, checklist))


if __name__ == "__main__":
    main()
