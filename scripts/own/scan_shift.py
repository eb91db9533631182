#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched level"""

import argparse
import os
import random
import re
import subprocess
from pathlib import Path

from checklist import CannotRun, need_file, run_checks
from views import level_views
from xstate_sim import ROOT, cell_models

PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PERIOD_NS = 10


def read_netlist(path):
    """Modules of a Verilog netlist: ports in order and instances with their pins."""
    modules = {}
    module = None
    statement = ""
    for line in need_file(path, "netlist").read_text().splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        statement = f"{statement} {stripped}" if statement else stripped
        if not statement.endswith(";") and not statement.startswith("endmodule"):
            continue
        words = statement.split()
        if words[0] == "module":
            module = {"ports": [], "instances": {}, "aliases": []}
            modules[words[1].split("(")[0]] = module
        elif words[0] == "endmodule":
            module = None
        elif module is not None and words[0] in ("input", "output", "inout"):
            module["ports"].append(statement)
        elif module is not None and words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", statement)
            module["aliases"].append((match.group(1).strip(), match.group(2).strip()))
        elif module is not None and words[0] not in ("wire", "reg", "supply0", "supply1"):
            match = INSTANCE.match(statement)
            if match is None:
                raise CannotRun(f"{path}: unparsed statement {statement[:80]}")
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    # split a concatenation into bits, the first being the highest
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = net.lstrip("\\").strip()
            module["instances"][match.group(2).lstrip("\\").strip()] = {"cell": match.group(1), "pins": pins}
        statement = ""
    return modules


def connectivity(module):
    """Loads of every net, with assigned nets joined."""
    alias = {}
    for left, right in module["aliases"]:
        alias[left.lstrip("\\").strip()] = right.lstrip("\\").strip()
    loads = {}
    for name, instance in module["instances"].items():
        for pin, net in instance["pins"].items():
            loads.setdefault(alias.get(net, net), []).append((name, pin))
    return alias, loads


def trace_chains(modules, top, checklist, partitions=None):
    """Every chain of a module from scan_in[k] to scan_out[k]: flops, lockups, inversions, members.

    partitions maps a block's cell name to its own traced chains, which are
    taken whole where a chain enters that block's scan_in pin.
    """
    partitions = partitions or {}
    module = modules[top]
    alias, loads = connectivity(module)

    def next_elements(net):
        # scan elements on a net, through buffers and inverters, with the inversions on the way
        found = []
        stack = [(alias.get(net, net), 0)]
        while stack:
            net, inversions = stack.pop()
            match = PORT_BIT.match(net)
            if match and match.group(1) == "scan_out":
                found.append(("port", net, inversions))
            for name, pin in loads.get(net, []):
                instance = module["instances"][name]
                cell = instance["cell"]
                output = instance["pins"].get("Y", "")
                if cell.startswith(("BUF", "HB")) and pin == "A":
                    stack.append((alias.get(output, output), inversions))
                elif cell.startswith("INV") and pin == "A":
                    stack.append((alias.get(output, output), inversions + 1))
                elif (cell.startswith("SDFH") and pin == "SI") or (cell.startswith("DLL") and pin == "D"):
                    found.append((cell, name, inversions))
                elif cell in partitions and PORT_BIT.match(pin) and pin.startswith("scan_in"):
                    found.append(("partition", (name, int(PORT_BIT.match(pin).group(2))), inversions))
        return found

    chains = {}
    inputs = sorted({net for net in loads if PORT_BIT.match(net) and net.startswith("scan_in")},
                    key=lambda net: int(PORT_BIT.match(net).group(2)))
    for port in inputs:
        index = int(PORT_BIT.match(port).group(2))
        chain = {"flops": 0, "lockups": 0, "inversions": 0, "members": [], "out": None, "segments": []}
        net = port
        while chain["out"] is None:
            found = next_elements(net)
            if len(found) != 1:
                checklist.item(f"chain {index} trace", False,
                               f"{len(found)} scan elements after {chain['members'][-1:] or port}, not one")
                chain = None
                break
            cell, name, inversions = found[0]
            chain["inversions"] += inversions
            if cell == "port":
                chain["out"] = int(PORT_BIT.match(name).group(2))
            elif cell == "partition":
                instance, lane_chain = name
                inner = partitions[module["instances"][instance]["cell"]].get(lane_chain)
                if inner is None:
                    raise CannotRun(f"{instance}: no traced chain {lane_chain} inside")
                chain["flops"] += inner["flops"]
                chain["lockups"] += inner["lockups"]
                chain["inversions"] += inner["inversions"]
                chain["members"] += [f"{instance}/{member}" for member in inner["members"]]
                chain["segments"].append((instance, lane_chain, inner["flops"]))
                net = module["instances"][instance]["pins"].get(f"scan_out[{inner['out']}]", "")
            elif cell.startswith("SDFH"):
                chain["flops"] += 1
                chain["inversions"] += 1
                chain["members"].append(name)
                net = module["instances"][name]["pins"].get("QN", "")
            else:
                chain["lockups"] += 1
                net = module["instances"][name]["pins"].get("Q", "")
            net = alias.get(net, net)
            if chain["flops"] > len(module["instances"]):
                raise CannotRun(f"chain {index} loops")
        if chain is not None and chain["flops"]:
            chains[index] = chain
        elif chain is not None:
            checklist.item(f"chain {index} trace", False, f"{port} reaches scan_out[{chain['out']}] through no flop")
    return chains


def read_chain_report(path):
    chains = {}
    for number, line in enumerate(need_file(path, "scan chain report").read_text().splitlines(), 1):
        match = re.match(r"^chain (\d+) length (\d+) lockups (\d+) head (\S+) tail (\S+)$", line.strip())
        if match is None:
            raise CannotRun(f"{path}:{number}: unparsed line {line[:80]}")
        chains[int(match.group(1))] = {"length": int(match.group(2)), "lockups": int(match.group(3)),
                                       "head": match.group(4).replace("\\", ""),
                                       "tail": match.group(5).replace("\\", "")}
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


def harness(top, ports, chains, seed, path):
    """A testbench that shifts a random pattern through every chain and compares."""
    rng = random.Random(seed)
    width = max(chains) + 1
    lines = ["// Scan shift of every chain", "", "`timescale 1ns / 1ps", "", "module own_scan_shift_tb;", ""]
    connections = []
    for statement in ports:
        words = statement.rstrip(";").replace(",", " ").split()
        direction = words[0]
        bus = next((word for word in words if word.startswith("[")), "")
        for name in (word for word in words[1:] if not word.startswith("[") and word not in ("wire", "logic")):
            name = name.lstrip("\\")
            value = {"test_mode": "1'b1", "scan_en": "1'b1", "scan_clk": "scan_clk", "scan_in": "scan_in"}
            if direction == "input" and name not in value:
                # resets inactive, every other input low
                value[name] = "'1" if name.endswith("rst_n") or re.search(r"rst_n_\d+$", name) else "'0"
            net = value.get(name, f"open_{name}")
            if direction == "output" and name != "scan_out":
                lines.append(f"  wire {bus} open_{name};")
            connections.append(f"    .{name}({'scan_out' if name == 'scan_out' else net})")
    lines += [f"  logic scan_clk = 0;", f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
              f"  int errors [{width}];", f"  int compared [{width}];", ""]
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]
    # shift twice the longest chain, so that every flop is compared once
    cycles = 2 * max(chain["flops"] for chain in chains.values())
    lines += [f"  localparam int CYCLES = {cycles};", f"  bit pattern [{width}][CYCLES];", ""]
    lines.append("  initial begin")
    for index, chain in sorted(chains.items()):
        bits = "".join(str(rng.getrandbits(1)) for _ in range(cycles))
        lines.append(f'    foreach (pattern[{index}][bit_index]) pattern[{index}][bit_index] = '
                     f'"{bits}"[bit_index] == "1";')
    lines += ['    $display("scan: shifting %0d cycles", CYCLES);',
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      for (int chain = 0; chain < {width}; chain++) scan_in[chain] = pattern[chain][cycle];",
              f"      #{SCAN_PERIOD_NS // 2} scan_clk = 1;",
              f"      #{SCAN_PERIOD_NS // 2} scan_clk = 0;",
              "      // compare once the first bit has passed every flop of a chain"]
    for index, chain in sorted(chains.items()):
        inversion = chain["inversions"] % 2
        lines += [f"      if (cycle + 1 >= {chain['flops']}) begin",
                  f"        compared[{index}]++;",
                  f"        if (scan_out[{chain['out']}] !== (pattern[{index}][cycle + 1 - {chain['flops']}] ^ 1'b{inversion}))",
                  f"          errors[{index}]++;",
                  "      end"]
    lines.append("    end")
    for index in sorted(chains):
        lines.append(f'    $display("scan: chain {index} compared %0d errors %0d", compared[{index}], errors[{index}]);')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def measure(arguments, checklist):
    work_dir = Path(arguments.work_dir).resolve() / arguments.level
    work_dir.mkdir(parents=True, exist_ok=True)

    # the chain report and the stitched netlist
    level_dir = Path(arguments.lane_dir if arguments.level == "ssa_lane" else arguments.top_dir)
    report = read_chain_report(arguments.chain_report or level_dir / "reports" / "scan_chains.txt")
    if arguments.netlist:
        netlist = need_file(arguments.netlist, "netlist")
    else:
        block_lefs = [] if arguments.level == "ssa_lane" else [Path(arguments.lane_dir) / "ssa_lane.lef"]
        stage, netlist, _, _ = level_views(level_dir, arguments.level, block_lefs, work_dir, checklist)
        checklist.note(f"{arguments.level} netlist {netlist} from stage {stage}")
    checklist.step(f"reading {netlist}")
    modules = read_netlist(netlist)
    if arguments.level not in modules:
        raise CannotRun(f"{netlist} has no module {arguments.level}")

    # trace the lane's chains first, so that the top's chains run through them
    partitions = {}
    lane_netlist = None
    if arguments.level == "ssa_top":
        lane_netlist = need_file(arguments.lane_netlist or Path(arguments.lane_dir) / "final.v", "lane netlist")
        checklist.step(f"reading {lane_netlist}")
        lane_modules = read_netlist(lane_netlist)
        if "ssa_lane" not in lane_modules:
            raise CannotRun(f"{lane_netlist} has no module ssa_lane")
        lane_report = read_chain_report(Path(arguments.lane_dir) / "reports" / "scan_chains.txt")
        lane_chains = trace_chains(lane_modules, "ssa_lane", checklist)
        if sorted(lane_chains) != sorted(lane_report):
            raise CannotRun(f"lane chains {sorted(lane_chains)} in {lane_netlist}, report lists {sorted(lane_report)}")
        for index, expected in lane_report.items():
            if lane_chains[index]["flops"] != expected["length"]:
                raise CannotRun(f"lane chain {index}: {lane_chains[index]['flops']} flops, report {expected['length']}")
        partitions["ssa_lane"] = lane_chains
        modules.update({name: module for name, module in lane_modules.items() if name not in modules})

    # trace each chain and hold it to the flow's report
    chains = trace_chains(modules, arguments.level, checklist, partitions)
    for index in sorted(set(chains) - set(report)):
        segments = chains[index]["segments"]
        if len(segments) == 1 and chains[index]["flops"] == segments[0][2]:
            instance, lane_chain, flops = segments[0]
            checklist.item(f"chain {index} order", chains[index]["out"] == index,
                           f"{instance} chain {lane_chain} alone, {flops} flops, {chains[index]['lockups']} lockups, "
                           f"{chains[index]['inversions']} inversions, scan_out[{chains[index]['out']}]")
            report[index] = None
    for index, expected in sorted(report.items()):
        if expected is None:
            continue
        chain = chains.get(index)
        if chain is None:
            checklist.item(f"chain {index} order", False, "not found in the netlist")
            continue
        agrees = (chain["flops"] == expected["length"] and chain["lockups"] == expected["lockups"]
                  and chain["members"][0] == expected["head"] and chain["members"][-1] == expected["tail"]
                  and chain["out"] == index)
        checklist.item(f"chain {index} order", agrees,
                       f"{chain['flops']} flops, {chain['lockups']} lockups, {chain['inversions']} inversions, "
                       f"scan_out[{chain['out']}], head {chain['members'][0]}, tail {chain['members'][-1]}; "
                       f"report: {expected['length']} flops, {expected['lockups']} lockups")
    for index in sorted(set(chains) - set(report)):
        checklist.item(f"chain {index} order", False, "in the netlist but not in the chain report")
    if not chains:
        raise CannotRun(f"no chain found in {netlist}")

    # simulate the shift without the cells that have no model
    copy = work_dir / "netlist.v"
    copy.write_text("\n".join(line for line in Path(netlist).read_text().splitlines()
                              if not PHYSICAL_ONLY.match(line.strip())) + "\n")
    sources = [str(copy)]
    if lane_netlist is not None:
        lane_copy = work_dir / "lane_netlist.v"
        lane_copy.write_text("\n".join(line for line in Path(lane_netlist).read_text().splitlines()
                                       if not PHYSICAL_ONLY.match(line.strip())) + "\n")
        sources = [str(need_file(ROOT / "sim" / model, "SRAM model"))
                   for model in ("fakeram_256x64.v", "fakeram7_128x64.v")] + [str(lane_copy)] + sources
    ports = modules[arguments.level]["ports"]
    harness(arguments.level, ports, chains, arguments.seed, work_dir / "own_scan_shift_tb.sv")
    listing = work_dir / "sources.f"
    listing.write_text("\n".join([f"-v {model}" for model in cell_models(work_dir)]
                                 + sources + [str(work_dir / "own_scan_shift_tb.sv")]) + "\n")
    if not os.environ.get("SIM_TOOL"):
        raise CannotRun("SIM_TOOL is not set; the make include of the tools sets it")
    checklist.step(f"simulating the shift, log {work_dir}/sim.log")
    result = subprocess.run(["bash", str(ROOT / "tools" / "simulate.sh"), str(listing), "own_scan_shift_tb",
                             str(arguments.seed), "gate"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work_dir / "sim.log").write_text(result.stdout)
    if result.returncode != 0:
        raise CannotRun(f"the simulation ended with exit code {result.returncode}; see {work_dir}/sim.log")
    seen = 0
    for line in result.stdout.splitlines():
        match = re.match(r"^scan: chain (\d+) compared (\d+) errors (\d+)$", line.strip())
        if match:
            seen += 1
            compared, errors = int(match.group(2)), int(match.group(3))
            checklist.item(f"chain {match.group(1)} shift", compared > 0 and errors == 0,
                           f"{compared} bits compared at scan_out, {errors} wrong")
        elif line.startswith("scan:"):
            print(f"  {line}", flush=True)
    if seen != len(chains):
        raise CannotRun(f"the simulation reported {seen} of {len(chains)} chains; see {work_dir}/sim.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ssa_lane", "ssa_top"])
    parser.add_argument("--lane-dir", default="build/lane")
    parser.add_argument("--top-dir", default="build/top")
    parser.add_argument("--netlist", help="a stitched netlist in place of the level's latest one")
    parser.add_argument("--chain-report", help="the flow's chain report in place of the level's")
    parser.add_argument("--lane-netlist", help="the lane's stitched netlist, for the top's chains through the lanes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work-dir", default="build/own/scan_shift")
    arguments = parser.parse_args()
    run_checks(f"scan shift {arguments.level}", lambda checklist: measure(arguments, checklist))


if __name__ == "__main__":
    main()
