#!/usr/bin/env python3
"""Equivalence of a routed netlist with its RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def log(message):
    print(f"equiv: {message}", flush=True)


def cell_libraries(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        names += [
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    return [os.path.join(lib_dir, name) for name in names]


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"equiv: module {top} not found in the netlist")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equiv: port {port} not found on {top}")
        names.remove(port)
    header = text[:start.end()] + ",\n    ".join(names) + text[end:end + 2]
    body = text[end + 2:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv: declaration of {port} not found")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()
    synth_tool = os.environ.get("SYNTH_TOOL", "gatesyn")
    equiv_tool = os.environ.get("EQUIV_TOOL", "eqcheck")

    # check the inputs
    for path in [args.job, args.design, args.netlist, args.stages] + args.macro_lib:
        if not os.path.exists(path):
            log(f"FAIL: {path} is missing")
            return 1
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    libraries = cell_libraries(args.platform) + [os.path.abspath(lib) for lib in args.macro_lib]

    # prepare the work folder
    # The checker refuses paths through links and inputs beside its job, so it
    # runs in the resolved folder with its inputs one level down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log(f"{top}: {args.netlist} against {len(design['files'])} RTL files in {work}")

    # write the reference
    command = [synth_tool, "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += design["files"]
    with open(os.path.join(work, "ref.log"), "w") as ref_log:
        status = subprocess.run(command, stdout=ref_log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        log(f"FAIL: reference not written (exit {status}), see {work}/ref.log")
        return 1
    log("reference written")

    # copy the netlist without the scan outputs
    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(remove_ports(netlist, top, args.remove_port))

    # copy the synthesis stages as hints
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # complete the job with the libraries
    with open(args.job) as handle:
        job = handle.read()
    quoted = ", ".join(f"'{library}'" for library in libraries)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job.rstrip("\n") + f"\nliberty_files: [{quoted}]\n")

    # prove
    log("proof started")
    started = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as run_log:
        status = subprocess.run([equiv_tool, "--config", "job.yaml"], cwd=work,
                                stdout=run_log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    verdict = ""
    with open(os.path.join(work, "run.log")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    log(f"{top}: {verdict or 'no verdict'}")
    if status != 0:
        log(f"FAIL: {top} not proved (exit {status}) after {seconds:.0f} s, see {work}/report.json")
        return 1
    log(f"PASS: {top} proved in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
