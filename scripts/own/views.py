"""Netlists and parasitics of the built levels for the flat scripts"""

import os
import re
import subprocess
from pathlib import Path

from checklist import CannotRun, need_tool

HERE = Path(__file__).resolve().parent
LAYOUT_THREADS = "4"
LANE_COUNT = 8
SPEF_MISMATCH = re.compile(r"WARNING STA-16[45]\d\].*spef")
PARTIAL_ANNOTATION = re.compile(r"^Found (\d+) partially unannotated drivers")

# Layout stages, latest first. A routed level has final.def, final.v and
# final.spef; earlier ones give placement estimates.
STAGES = ["final", "5_route", "4_cts", "4_groute", "3_place"]


def run_layout(script, environment, log, checklist):
    """Run one Tcl script in the layout tool, echoing its progress lines."""
    command = need_tool("LAYOUT_TOOL") + ["-exit", "-no_splash", "-threads", LAYOUT_THREADS, str(script)]
    checklist.step(f"running {Path(script).name}, log {log}")
    full_environment = dict(os.environ, **environment)
    full_environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    mismatches = unannotated = 0
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=full_environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("own:") or line.startswith("[ERROR"):
                print(f"  {line.rstrip()}", flush=True)
            if SPEF_MISMATCH.search(line):
                mismatches += 1
            partial = PARTIAL_ANNOTATION.search(line)
            if partial:
                unannotated += int(partial.group(1))
        status = process.wait()
    if status != 0:
        raise CannotRun(f"{Path(script).name} ended with exit code {status}; see {log}")

    # A SPEF whose names do not fit the netlist is read with warnings alone,
    # and its nets are then timed without wires.
    if mismatches or unannotated:
        raise CannotRun(f"parasitics do not fit the netlist: {mismatches} SPEF warnings, {unannotated} partly "
                        f"annotated drivers; see {log}")


def level_views(level_dir, name, block_lefs, work_dir, checklist):
    """Latest netlist and parasitics of one level: (stage, netlist, spef, extracted)."""
    level_dir = Path(level_dir)
    stage = next((stage for stage in STAGES if (level_dir / f"{stage}.def").is_file()), None)
    if stage is None:
        raise CannotRun(f"{level_dir} holds no placed or routed DEF")
    layout = level_dir / f"{stage}.def"
    extracted = level_dir / f"{stage}.spef"
    if stage == "final" and (level_dir / "final.v").is_file() and extracted.is_file():
        checklist.note(f"{name}: routed database {layout} with extracted parasitics {extracted}")
        return stage, level_dir / "final.v", extracted, True

    # write the netlist and placement estimates once per DEF
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    netlist = work_dir / f"{name}_{stage}.v"
    spef = work_dir / f"{name}_{stage}.spef"
    fresh = all(path.is_file() and path.stat().st_mtime > layout.stat().st_mtime for path in (netlist, spef))
    if not fresh:
        run_layout(HERE / "write_views.tcl",
                   {"OWN_DEF": str(layout), "OWN_NETLIST": str(netlist), "OWN_SPEF": str(spef),
                    "OWN_BLOCK_LEFS": " ".join(str(lef) for lef in block_lefs)},
                   work_dir / f"{name}_{stage}_views.log", checklist)
    checklist.note(f"{name}: not routed, so {layout} is timed with wire estimates from its placement")
    return stage, netlist, spef, False


def lane_instances(netlist):
    """Lane instances of a top netlist by lane number, the first number in each name."""
    lanes = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^\s*ssa_lane\s+(\\\S+|\S+)\s*\(", line)
            if match:
                name = match.group(1).lstrip("\\")
                number = re.search(r"\d+", name)
                if number is None:
                    raise CannotRun(f"{netlist}: lane instance {name} has no number")
                lanes[int(number.group())] = name
    if sorted(lanes) != list(range(LANE_COUNT)):
        raise CannotRun(f"{netlist}: lane instances {sorted(lanes.values())}, not {LANE_COUNT} numbered from 0")
    return [lanes[index] for index in range(LANE_COUNT)]


def top_with_lanes(netlist, spef, work_dir, checklist):
    """The top's netlist and parasitics with its lanes named u_lane0 to u_lane7.

    The layout tool finds no path for read_spef -path under a generated
    name such as g_lane[0].u_lane, so such names are replaced in copies.
    """
    lanes = lane_instances(netlist)
    wanted = [f"u_lane{index}" for index in range(LANE_COUNT)]
    if lanes == wanted:
        return netlist, spef, wanted
    checklist.note(f"lanes renamed from {lanes[0]} and so on to u_lane0 to u_lane7 in copies of the netlist and SPEF")
    renamed_netlist = Path(work_dir) / f"{Path(netlist).stem}_lanes.v"
    renamed_spef = Path(work_dir) / f"{Path(spef).stem}_lanes.spef"
    text = Path(netlist).read_text()
    for index, name in enumerate(lanes):
        text = text.replace(f"\\{name} ", f"u_lane{index} ").replace(f" {name} (", f" u_lane{index} (")
    renamed_netlist.write_text(text)
    text = Path(spef).read_text()
    for index, name in enumerate(lanes):
        bracket = re.sub(r"([\[\]])", r"\\\1", name)
        forms = {name, bracket, bracket.replace(".", "\\.")}
        pattern = "|".join(re.escape(form) for form in sorted(forms, key=len, reverse=True))
        text = re.sub(rf"(?<![\w\\])({pattern})(?=[:\s])", f"u_lane{index}", text)
    renamed_spef.write_text(text)
    if lane_instances(renamed_netlist) != wanted:
        raise CannotRun(f"lane instances of {netlist} could not be renamed")
    return renamed_netlist, renamed_spef, wanted
