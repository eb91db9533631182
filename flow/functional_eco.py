#!/usr/bin/env python3
"""Functional ECO of a routed netlist"""

import argparse
import fnmatch
import gzip
import itertools
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor, as_completed

STATEMENT_END = re.compile(r";\s*$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);$", re.S)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def log(message):
    print(f"eco: {message}", flush=True)


def fail(message):
    print(f"eco: FAIL: {message}", flush=True)
    sys.exit(1)


# Liberty
class Expression:
    """Boolean function of a Liberty pin, parsed once and evaluated on truth tables."""

    TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][\w\[\]\.]*|[01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                raise ValueError(f"unparsed function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.tree = self.parse_or(0)[0]

    def parse_or(self, index):
        left, index = self.parse_xor(index)
        while index < len(self.tokens) and self.tokens[index] in ("+", "|"):
            right, index = self.parse_xor(index + 1)
            left = ("or", left, right)
        return left, index

    def parse_xor(self, index):
        left, index = self.parse_and(index)
        while index < len(self.tokens) and self.tokens[index] == "^":
            right, index = self.parse_and(index + 1)
            left = ("xor", left, right)
        return left, index

    def parse_and(self, index):
        left, index = self.parse_not(index)
        while index < len(self.tokens) and self.tokens[index] not in ("+", "|", "^", ")"):
            if self.tokens[index] in ("*", "&"):
                index += 1
            right, index = self.parse_not(index)
            left = ("and", left, right)
        return left, index

    def parse_not(self, index):
        if self.tokens[index] == "!":
            operand, index = self.parse_not(index + 1)
            node = ("not", operand)
        elif self.tokens[index] == "(":
            node, index = self.parse_or(index + 1)
            index += 1
        elif self.tokens[index] in ("0", "1"):
            node, index = ("const", int(self.tokens[index])), index + 1
        else:
            node, index = ("pin", self.tokens[index]), index + 1
        while index < len(self.tokens) and self.tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, node=None, mask=1):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, node[1], mask)
        left = self.evaluate(values, node[1], mask)
        right = self.evaluate(values, node[2], mask)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.sequential = False
        self.kind = "gate"

    def settle(self):
        """Classify the cell as sequential, physical, tie, buffer, inverter or gate."""
        if self.sequential or not self.outputs:
            self.kind = "sequential" if self.sequential else "physical"
            return
        if not all(self.outputs.values()):
            self.kind = "sequential"
            return
        self.functions = {pin: Expression(text) for pin, text in self.outputs.items()}
        used = set().union(*(function.pins() for function in self.functions.values()))
        if not used:
            self.kind = "tie"
            self.constant = {pin: function.evaluate({}) for pin, function in self.functions.items()}
        elif len(self.inputs) == 1 and len(self.functions) == 1:
            function = next(iter(self.functions.values()))
            table = [function.evaluate({self.inputs[0]: value}) for value in (0, 1)]
            self.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table), "gate")


class Cells(dict):
    """Cells by master name; a master of another threshold takes the function of the one read."""

    def __missing__(self, master):
        for name in (master, THRESHOLD.sub("", master)):
            if dict.__contains__(self, THRESHOLD.sub("", name) + "*"):
                return dict.__getitem__(self, THRESHOLD.sub("", name) + "*")
        raise KeyError(master)

    def __contains__(self, master):
        try:
            self[master]
            return True
        except KeyError:
            return False


def read_liberty(paths):
    """Cells of some Liberty files by master name."""
    cells = Cells()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
                if match:
                    group, name = match.groups()
                    if group == "cell" and depth == 1:
                        cell = Cell(name)
                        cell_depth = depth + 1
                    elif cell is not None and group == "pin" and depth == cell_depth:
                        pin = {"name": name, "direction": None, "function": None, "clock": False}
                        pin_depth = depth + 1
                    elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell.sequential = True
                elif cell is not None and re.match(r"^clock_gating_integrated_cell\s*:", stripped):
                    cell.sequential = True
                elif pin is not None and depth == pin_depth:
                    attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute:
                        key, value = attribute.groups()
                        if key in ("direction", "function"):
                            pin[key] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            pin["clock"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    if pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                        if pin["clock"]:
                            cell.clock_pins.add(pin["name"])
                    elif pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth < cell_depth:
                    if not dict.__contains__(cells, cell.name):
                        cell.settle()
                        cells[cell.name] = cell
                        cells.setdefault(THRESHOLD.sub("", cell.name) + "*", cell)
                    cell = None
    return cells


# netlists
class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if start is None:
            fail(f"{path} has no module {top}")
        header_end = text.index(";", start.end())
        body = text[header_end + 1:text.index("endmodule", header_end)]
        for statement in re.split(r"(?<=;)", body):
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("wire", "reg", "supply0", "supply1"):
                continue
            if word in ("input", "output", "inout"):
                match = DECLARATION.match(statement)
                if match is None:
                    fail(f"{path}: unparsed declaration {statement[:80]}")
                direction, high, low, names = match.groups()
                for name in (part.strip() for part in names.split(",")):
                    name = name.lstrip("\\").strip()
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                        range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if word == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            match = INSTANCE.match(statement)
            if match is None:
                fail(f"{path}: unparsed statement {statement[:80]}")
            master = match.group(1)
            name = match.group(2).lstrip("\\").strip()
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.lstrip("\\").strip()
                if net.startswith("{") or "'" in net:
                    fail(f"{path}: {name}.{pin} connects to {net}, which is not a plain net")
                if net:
                    pins[pin] = net
            if master not in cells:
                # taps and fillers have no timing view and no pins
                if pins:
                    fail(f"{path}: {name} is a {master}, which no Liberty file holds")
                physical = Cell(master)
                physical.kind = "physical"
                cells[master] = physical
            cell = cells[master]
            self.instances[name] = (master, pins)
        self.index(cells)
        log(f"read {path}: {len(self.instances)} instances, {len(self.drivers)} driven nets")

    def index(self, cells):
        """Driver and loads of every net."""
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append((None, port))

    def edited(self, edits, cells, path):
        """A copy of the netlist with some edits applied."""
        copy = Netlist.__new__(Netlist)
        copy.path = path
        copy.inputs = set(self.inputs)
        copy.outputs = set(self.outputs)
        copy.instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        for edit in edits:
            kind = edit[0]
            if kind in ("add_cell", "add_register"):
                copy.instances[edit[1]] = (edit[2], {})
            elif kind == "connect":
                copy.instances[edit[1]][1][edit[2]] = edit[3]
            elif kind == "disconnect":
                copy.instances[edit[1]][1].pop(edit[2], None)
            elif kind == "remove_cell":
                del copy.instances[edit[1]]
            elif kind == "clock_register":
                neighbour = copy.instances[edit[3][0]][1]
                copy.instances[edit[1]][1][edit[2]] = neighbour[edit[2]]
        copy.index(cells)
        return copy


class Signatures:
    """Values of every net under the same random patterns at the registers, ports and ties.

    Two nets with one signature compute one function of the register outputs
    and input ports, whatever the gates that make it; nets with complementary
    signatures differ by an inverter.
    """

    def __init__(self, cells, width):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.leaves = {}
        self.netlists = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(repr(key)).getrandbits(self.width)
        return self.leaves[key]

    def of(self, netlist):
        if netlist.path not in self.netlists:
            self.netlists[netlist.path] = (netlist, self.simulate(netlist, self.leaf, self.mask))
        return self.netlists[netlist.path][1]

    def simulate(self, netlist, leaf, mask, nets=None):
        memo = {}
        visiting = set()

        def value(net):
            if net in memo:
                return memo[net]
            if net in visiting:
                fail(f"{netlist.path}: combinational loop through {net}")
            visiting.add(net)
            memo[net] = compute(net)
            visiting.discard(net)
            return memo[net]

        def compute(net):
            driver = netlist.drivers.get(net)
            if driver is None:
                if net in netlist.inputs:
                    return leaf(("port", net))
                return leaf(("undriven", netlist.path, net))
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            if cell.kind in ("sequential", "physical"):
                return leaf(("register", name, pin))
            if cell.kind == "tie":
                return mask if cell.constant[pin] else 0
            inputs = {input_pin: value(pins[input_pin]) if input_pin in pins
                      else leaf(("open", netlist.path, name, input_pin)) for input_pin in cell.inputs}
            return cell.functions[pin].evaluate(inputs, mask=mask)

        if nets is None:
            nets = set(netlist.drivers) | set(netlist.loads) | netlist.inputs
        return {net: value(net) for net in nets}


def roots(netlist, cells, ignored_ports):
    """Sequential input pins and output ports, each with its net."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master].kind != "sequential":
            continue
        for pin in cells[master].inputs:
            if pin in pins:
                found[(name, pin)] = pins[pin]
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            found[(None, port)] = port
    return found


def root_name(root):
    return root[1] if root[0] is None else f"{root[0]}/{root[1]}"


def leaf_key(netlist, cells, net):
    """Key of a net that the signatures and proofs take as a free input, or None."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("port", net) if net in netlist.inputs else ("undriven", netlist.path, net)
    name, pin = driver
    if cells[netlist.instances[name][0]].kind in ("sequential", "physical"):
        return ("register", name, pin)
    return None


def root_nets(netlist, root_list):
    nets = []
    for root, _ in root_list:
        name, pin = root
        net = pin if name is None else netlist.instances.get(name, (None, {}))[1].get(pin)
        if net is None:
            fail(f"{root_name(root)} is not connected in {netlist.path}")
        nets.append(net)
    return nets


class Miter:
    """Cones of two netlists over shared leaves as CNF, with a variable for the difference of each pair of nets."""

    def __init__(self, cells):
        self.cells = cells
        self.clauses = [[1]]
        self.count = 1
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def gate(self, kind, left, right):
        output = self.variable()
        if kind == "and":
            self.clauses.extend([[-output, left], [-output, right], [output, -left, -right]])
        elif kind == "or":
            self.clauses.extend([[output, -left], [output, -right], [-output, left, right]])
        else:
            self.clauses.extend([[-output, left, right], [-output, -left, -right],
                                 [output, -left, right], [output, left, -right]])
        return output

    def function(self, node, operand):
        kind = node[0]
        if kind == "pin":
            return operand(node[1])
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.function(node[1], operand)
        return self.gate(kind, self.function(node[1], operand), self.function(node[2], operand))

    def cone(self, netlist, memo, visiting, net):
        if net in memo:
            return memo[net]
        key = leaf_key(netlist, self.cells, net)
        if key is not None:
            memo[net] = self.leaf(key)
            return memo[net]
        if net in visiting:
            fail(f"{netlist.path}: combinational loop through {net}")
        visiting.add(net)
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        cell = self.cells[master]

        def operand(input_pin):
            if input_pin in pins:
                return self.cone(netlist, memo, visiting, pins[input_pin])
            return self.leaf(("open", netlist.path, name, input_pin))

        if cell.kind == "tie":
            memo[net] = 1 if cell.constant[pin] else -1
        else:
            memo[net] = self.function(cell.functions[pin].tree, operand)
        visiting.discard(net)
        return memo[net]


def encode(new, other, cells, new_nets, other_nets, inverted=()):
    """Miter of some nets of two netlists; at the indices in inverted it takes the second net's complement."""
    miter = Miter(cells)
    new_memo = {}
    other_memo = {}
    visiting = set()
    differences = []
    for index, (new_net, other_net) in enumerate(zip(new_nets, other_nets)):
        left = miter.cone(new, new_memo, visiting, new_net)
        right = miter.cone(other, other_memo, visiting, other_net)
        differences.append(miter.gate("xor", left, -right if index in inverted else right))
    return miter, differences


def solve(solver, miter, asserted, stem):
    """Model of the miter with one of the asserted differences set, or None where the solver proves that none can be."""
    cnf = f"{stem}.cnf"
    proof = f"{stem}.lrat"
    log_file = f"{stem}.log"
    with open(cnf, "w") as handle:
        handle.write(f"p cnf {miter.count} {len(miter.clauses) + 1}\n")
        handle.writelines(" ".join(map(str, clause)) + " 0\n" for clause in miter.clauses)
        handle.write(" ".join(map(str, asserted)) + " 0\n")
    if os.path.exists(proof):
        os.remove(proof)
    try:
        result = subprocess.run(solver + [cnf, proof], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the solver did not start: {error}")
    with open(log_file, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    status = [line[2:].strip() for line in lines if line.startswith("s ")]

    # check the proof file
    if result.returncode == 20 and status == ["UNSATISFIABLE"]:
        if not os.path.isfile(proof) or os.path.getsize(proof) == 0:
            fail(f"the solver answered UNSAT but wrote no proof to {proof}; see {log_file}")
        return None

    # read the model
    if result.returncode == 10 and status == ["SATISFIABLE"]:
        words = [word for line in lines if line.startswith("v ") for word in line.split()[1:]]
        if not words or not all(re.fullmatch(r"-?\d+", word) for word in words):
            fail(f"the solver's model is not readable; see {log_file}")
        literals = [int(word) for word in words]
        if literals[-1] != 0 or 0 in literals[:-1]:
            fail(f"the solver's model is not readable; see {log_file}")
        model = {abs(literal): literal > 0 for literal in literals[:-1]}
        needed = set(miter.leaves.values()) | set(asserted)
        if not needed <= set(model):
            fail(f"the solver's model leaves {len(needed - set(model))} variables out; see {log_file}")
        return model
    fail(f"the solver gave no verdict (exit {result.returncode}); see {log_file}")


def confirm(new, other, cells, new_nets, other_nets, inverted, miter, differences, model, active, seed):
    """Leaf values of a model, and the pairs among active that it or patterns near it make differ in simulation.

    The model's own pattern must make exactly the pairs differ that the model
    marks, or the model is refused.
    """
    values = {key: int(model[variable]) for key, variable in miter.leaves.items()}

    # flip about one leaf in eight, or in 32 in the upper half, away from the model in bit 0
    width = 64
    half = (1 << (width // 2)) - 1
    generator = random.Random(seed)
    patterns = {}
    for key, value in values.items():
        flips = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
        flips &= (generator.getrandbits(width) & generator.getrandbits(width)) | half
        patterns[key] = ((1 << width) - 1 if value else 0) ^ (flips & ~1)

    # simulate the pairs' cones in both netlists
    simulator = Signatures(cells, width)
    new_values = simulator.simulate(new, patterns.get, simulator.mask, [new_nets[index] for index in active])
    other_values = simulator.simulate(other, patterns.get, simulator.mask, [other_nets[index] for index in active])
    separation = {index: new_values[new_nets[index]] ^ other_values[other_nets[index]] ^
                  (simulator.mask if index in inverted else 0) for index in active}
    found = [index for index in active if separation[index] & 1]
    claimed = [index for index in active if model[differences[index]]]
    if not found or found != claimed:
        fail(f"the solver's model marks {len(claimed)} pairs as differing, and simulation of its leaf values {len(found)}")
    return values, found + [index for index in active if separation[index] and not separation[index] & 1]


def separate(solver, new, other, cells, new_nets, other_nets, inverted, names, stem, first_only):
    """Pairs of one group that the solver's counterexamples separate, and the leaf values of the last one."""
    miter, differences = encode(new, other, cells, new_nets, other_nets, inverted)
    active = list(range(len(new_nets)))
    differing = []
    values = None
    while active:
        model = solve(solver, miter, [differences[position] for position in active], stem)
        if model is None:
            break
        values, found = confirm(new, other, cells, new_nets, other_nets, inverted, miter, differences, model, active,
                                f"{stem} {len(differing)}")
        more = f" and {len(found) - 1} more" if len(found) > 1 else ""
        log(f"solver: a counterexample separates {names[found[0]]}{more}")
        differing.extend(found)
        if first_only:
            break
        found = set(found)
        active = [position for position in active if position not in found]
    return differing, values


def solve_groups(solver, jobs, size, new, other, cells, new_nets, other_nets, inverted, names, stem, first_only=False):
    """Indices of the pairs that differ and the leaf values of a counterexample, solved in groups side by side."""
    groups = [list(range(start, min(start + size, len(new_nets)))) for start in range(0, len(new_nets), size)]
    differing = []
    values = None
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(separate, solver, new, other, cells, [new_nets[index] for index in group],
                               [other_nets[index] for index in group],
                               {position for position, index in enumerate(group) if index in inverted},
                               [names[index] for index in group], f"{stem}_{number:03d}", first_only)
                   for number, group in enumerate(groups)]
        groups_of = dict(zip(futures, groups))
        for future in as_completed(futures):
            found, model_values = future.result()
            differing.extend(groups_of[future][position] for position in found)
            if found:
                values = model_values
                if first_only:
                    pool.shutdown(wait=True, cancel_futures=True)
                    break
    log(f"solver: {len(new_nets)} pairs in {len(groups)} groups, {len(differing)} separated")
    return sorted(differing), values


def unproved(arguments, signatures, new, other, cells, new_nets, other_nets, names, stem, inverted=()):
    """Indices of the net pairs that differ, first by signature and then by the solver's counterexamples."""
    inverted = set(inverted)
    new_values = signatures.of(new)
    other_values = signatures.of(other)
    differing = [index for index, (new_net, other_net) in enumerate(zip(new_nets, other_nets))
                 if new_values[new_net] != other_values[other_net] ^ (signatures.mask if index in inverted else 0)]
    alike = sorted(set(range(len(new_nets))) - set(differing))
    log(f"{len(differing)} of {len(new_nets)} net pairs differ in simulation, {len(alike)} go to the solver")
    found, _ = solve_groups(arguments.sat, arguments.jobs, arguments.group_size, new, other, cells,
                            [new_nets[index] for index in alike], [other_nets[index] for index in alike],
                            {position for position, index in enumerate(alike) if index in inverted},
                            [names[index] for index in alike], stem)
    return sorted(differing + [alike[position] for position in found])


def prove(arguments, new, eco, cells, root_list, stem):
    """Prove every root equal in two netlists; return None, or a counterexample by leaf key and the roots it fails."""
    differing, values = solve_groups(arguments.sat, arguments.jobs, arguments.group_size, new, eco, cells,
                                     [net for _, net in root_list], root_nets(eco, root_list), set(),
                                     [root_name(root) for root, _ in root_list], stem, first_only=True)
    if not differing:
        return None
    return values, [root_list[index][0] for index in differing]


def tcl_word(text):
    return "{" + text + "}"


def tcl_command(edit):
    kind = edit[0]
    if kind == "clock_register":
        return f"eco_clock_register {tcl_word(edit[1])} {edit[2]} [list {' '.join(tcl_word(name) for name in edit[3])}]"
    return f"eco_{kind} " + " ".join(tcl_word(word) for word in edit[1:])


def plan_edits(arguments, cells, signatures, new, old, new_values, old_values, new_roots, changed, banned):
    """Edits that give the routed netlist the new netlist's functions at every changed root."""

    # nets of the routed netlist that new logic may take, by signature
    def clock_net(net):
        return any(name is not None and pin in cells[old.instances[name][0]].clock_pins for name, pin in old.loads[net])

    def scan_only(net):
        loads = old.loads[net]
        return bool(loads) and all(name is not None and pin in arguments.scan_pins and
                                   cells[old.instances[name][0]].kind == "sequential" for name, pin in loads)

    def rank(net):
        driver = old.drivers.get(net)
        if driver is None:
            return (0, len(old.loads[net]), net)
        master = old.instances[driver[0]][0]
        if cells[master].kind == "buffer":
            delay = any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.delay_cells)
            return (2 if delay else 1, len(old.loads[net]), net)
        return (0, len(old.loads[net]), net)

    usable = defaultdict(list)
    for net, value in old_values.items():
        if value in (0, signatures.mask) or (net not in old.drivers and net not in old.inputs):
            continue
        if net in old.drivers and cells[old.instances[old.drivers[net][0]][0]].kind == "physical":
            continue
        if not clock_net(net) and not scan_only(net):
            usable[value].append(net)
    for value in usable:
        usable[value].sort(key=rank)

    prefix = arguments.prefix
    counter = itertools.count(1)
    edits = []
    built = {}
    created = {}
    added = []
    registers = []
    pending = []

    def new_net_name():
        return f"{prefix}net_{next(counter)}"

    reused = {}

    def candidate(net, value):
        return next((routed for routed in usable.get(value, []) if (net, routed) not in banned), None)

    def build(net):
        if net in built:
            return built[net]
        value = new_values[net]
        routed = candidate(net, value)
        if routed is not None:
            built[net] = routed
            reused[net] = (routed, False)
            return routed
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"net {net} of {arguments.new} has no counterpart in {arguments.routed} and no driver")
        name, pin = driver
        master, pins = new.instances[name]
        cell = cells[master]
        if cell.kind == "buffer":
            built[net] = build(pins[cell.inputs[0]])
            return built[net]

        # invert a routed net of the complementary function
        source = candidate(net, value ^ signatures.mask) if arguments.inverter else None
        if source is not None and cell.kind != "sequential":
            reused[net] = (source, True)
            inverter = cells[arguments.inverter]
            instance = f"{prefix}{next(counter)}"
            output = new_net_name()
            edits.extend([("add_cell", instance, arguments.inverter), ("add_net", output),
                          ("connect", instance, next(iter(inverter.outputs)), output),
                          ("connect", instance, inverter.inputs[0], source)])
            added.append((instance, arguments.inverter))
            built[net] = output
            return output

        # a register output that the routed netlist leaves open
        if cell.kind == "sequential" and name in old.instances:
            routed_net = old.instances[name][1].get(pin)
            if routed_net is None:
                routed_net = new_net_name()
                edits.extend([("add_net", routed_net), ("connect", name, pin, routed_net)])
            built[net] = routed_net
            return routed_net

        # a new cell, or a new register under its own name
        if name not in created:
            if cell.kind == "sequential":
                instance = name
                edits.append(("add_register", instance, master))
                registers.append((instance, master))
                for input_pin in cell.inputs:
                    if input_pin in pins and input_pin not in cell.clock_pins:
                        pending.append((instance, input_pin, pins[input_pin]))
            else:
                instance = f"{prefix}{next(counter)}"
                edits.append(("add_cell", instance, master))
            created[name] = instance
            added.append((instance, master))
        instance = created[name]
        output = new_net_name()
        built[net] = output
        edits.extend([("add_net", output), ("connect", instance, pin, output)])
        if cell.kind != "sequential":
            for input_pin in cell.inputs:
                if input_pin in pins:
                    edits.append(("connect", instance, input_pin, build(pins[input_pin])))
        return output

    # reconnect the changed roots
    released = []
    for name, pin in changed:
        if name is None:
            fail(f"output port {pin} changes function, which this ECO does not handle")
        if name not in old.instances:
            continue
        source = build(new_roots[(name, pin)])
        old_net = old.instances[name][1].get(pin)
        if old_net is not None:
            edits.append(("disconnect", name, pin))
            released.append(old_net)
        edits.append(("connect", name, pin, source))
    while pending:
        instance, pin, net = pending.pop()
        edits.append(("connect", instance, pin, build(net)))

    # clock of each new register, from a neighbour on the same clock
    neighbours = {}
    for instance, master in registers:
        for pin in sorted(cells[master].clock_pins):
            clock = new_values[new.instances[instance][1][pin]]
            candidates = sorted(name for name, (routed_master, pins) in old.instances.items()
                                if cells[routed_master].kind == "sequential" and pin in pins
                                and old_values.get(pins[pin]) == clock
                                and all(scan_pin in pins for scan_pin in arguments.scan_pins))
            if not candidates:
                fail(f"{instance}/{pin}: no scan register of the routed netlist runs on its clock")
            neighbours[instance] = len(candidates)
            edits.append(("clock_register", instance, pin, candidates))

    # remove the gates left dead
    eco = old.edited(edits, cells, "eco")
    removed = []
    dead_nets = []
    work = list(released)
    while work:
        net = work.pop()
        if eco.loads.get(net) or net in eco.outputs or net in dead_nets:
            continue
        driver = eco.drivers.get(net)
        if driver is None:
            if net in old.loads:
                dead_nets.append(net)
            continue
        name = driver[0]
        master, pins = eco.instances[name]
        cell = cells[master]
        if cell.kind in ("sequential", "physical") or clock_net(net):
            continue
        if any(eco.loads.get(pins[pin]) for pin in cell.outputs if pin in pins):
            continue
        removed.append((name, master))
        for pin in cell.outputs:
            if pin in pins and pins[pin] not in dead_nets:
                dead_nets.append(pins[pin])
        for pin in cell.inputs:
            if pin in pins:
                eco.loads[pins[pin]].remove((name, pin))
                work.append(pins[pin])
        del eco.instances[name]
    edits.extend(("remove_cell", name) for name, _ in removed)
    edits.extend(("remove_net", net) for net in dead_nets)
    return edits, added, removed, dead_nets, neighbours, reused


def touched_nets(old, edits, dead_nets):
    """Nets whose pins the edits change, without those removed."""
    nets = set()
    for edit in edits:
        if edit[0] == "add_net":
            nets.add(edit[1])
        elif edit[0] == "connect":
            nets.add(edit[3])
        elif edit[0] == "disconnect":
            nets.add(old.instances[edit[1]][1][edit[2]])
        elif edit[0] == "remove_cell" and edit[1] in old.instances:
            nets.update(old.instances[edit[1]][1].values())
    return sorted(nets - set(dead_nets))


def run(arguments):
    cells = read_liberty(arguments.liberty)
    log(f"read {sum(1 for name in cells if not name.endswith('*'))} cells from {len(arguments.liberty)} Liberty files")
    new = Netlist(arguments.new, arguments.top, cells)
    old = Netlist(arguments.routed, arguments.top, cells)

    # clear the solver's files of an earlier run
    proofs = os.path.splitext(arguments.report)[0] + ".sat"
    shutil.rmtree(proofs, ignore_errors=True)
    os.makedirs(proofs)

    new_roots = roots(new, cells, arguments.ignore_port)
    root_list = sorted(new_roots.items(), key=lambda item: root_name(item[0]))

    def in_old(root):
        name, pin = root
        return pin in old.outputs if name is None else pin in old.instances.get(name, (None, {}))[1]

    # check mode: prove the routed netlist equal at every root
    if arguments.check:
        missing = [root for root, _ in root_list if not in_old(root)]
        if missing:
            fail(f"{len(missing)} register inputs of {arguments.new} are missing, such as {root_name(missing[0])}")
        log(f"proving {len(root_list)} register inputs and output ports")
        result = prove(arguments, new, old, cells, root_list, os.path.join(proofs, "proof"))
        if result is not None:
            fail(f"{arguments.routed} differs from {arguments.new} at {root_name(result[1][0])}, "
                 f"see the logs in {proofs}")
        log(f"PASS: every register input and output port of {arguments.routed} has the function of {arguments.new}")
        return 0

    # find the roots whose function changed
    signatures = Signatures(cells, arguments.patterns)
    new_values = signatures.of(new)
    old_values = signatures.of(old)
    present = [(root, net) for root, net in root_list if in_old(root)]
    differing = unproved(arguments, signatures, new, old, cells, [net for _, net in present], root_nets(old, present),
                         [root_name(root) for root, _ in present], os.path.join(proofs, "roots"))
    changed = sorted(set(root for root, _ in root_list if not in_old(root)) |
                     set(present[index][0] for index in differing), key=root_name)
    changed_registers = sorted({name for name, _ in changed if name is not None})
    log(f"{len(root_list)} register inputs and output ports compared, {len(changed)} changed "
        f"on {len(changed_registers)} registers")

    # build the changed cones from routed nets of the same signature
    # A routed net is taken only once the solver proves it equal, or
    # complementary, to the new net, so that a function that differs only in
    # rare patterns is built anew.
    banned = set()
    for round_number in range(1, arguments.rounds + 1):
        edits, added, removed, dead_nets, neighbours, reused = plan_edits(
            arguments, cells, signatures, new, old, new_values, old_values, new_roots, changed, banned)
        pairs = sorted(reused.items())
        inverted = [index for index, (_, (_, invert)) in enumerate(pairs) if invert]
        wrong = unproved(arguments, signatures, new, old, cells, [net for net, _ in pairs],
                         [routed for _, (routed, _) in pairs], [net for net, _ in pairs],
                         os.path.join(proofs, f"nets{round_number}"), inverted) if pairs else []
        log(f"round {round_number}: {len(added)} cells to add, {len(removed)} to remove, "
            f"{len(pairs)} routed nets taken, {len(wrong)} of them not equal")
        if not wrong:
            break
        banned.update((pairs[index][0], pairs[index][1][0]) for index in wrong)
    else:
        fail(f"routed nets still not proved after {arguments.rounds} rounds")

    # prove the edited netlist
    eco = old.edited(edits, cells, "eco")
    result = prove(arguments, new, eco, cells, root_list, os.path.join(proofs, "proof"))
    if result is not None:
        fail(f"the edited netlist differs from {arguments.new} at {root_name(result[1][0])}, see the logs in {proofs}")
    log(f"every register input and output port of the edited netlist proved equal to {arguments.new}")

    # write the edits and the report
    touched = touched_nets(old, edits, dead_nets)
    changed_registers = sorted({name for name, _ in changed if name is not None})
    with open(arguments.edits, "w") as handle:
        handle.write("# Functional ECO edits\n\n")
        handle.writelines(tcl_command(edit) + "\n" for edit in edits)
        handle.write(f"set eco_touched_nets [list {' '.join(tcl_word(net) for net in touched)}]\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"new_netlist {arguments.new}\nrouted_netlist {arguments.routed}\n")
        handle.write(f"changed_pins {len(changed)}\nchanged_registers {len(changed_registers)}\n")
        handle.write(f"added_cells {len(added)}\nremoved_cells {len(removed)}\ntouched_nets {len(touched)}\n")
        for master, count in sorted(Counter(master for _, master in added).items()):
            handle.write(f"added_by_master {master} {count}\n")
        for root in changed:
            handle.write(f"changed {root_name(root)}\n")
        for instance, master in added:
            handle.write(f"added {instance} {master}\n")
        for instance, master in removed:
            handle.write(f"removed {instance} {master}\n")
        for instance, count in neighbours.items():
            handle.write(f"clock_candidates {instance} {count}\n")
    log(f"{len(changed_registers)} registers changed, {len(added)} cells added, {len(removed)} removed, "
        f"{len(touched)} nets touched")
    log(f"wrote {arguments.edits} and {arguments.report}")
    return 0

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that scan stitching drives")
    parser.add_argument("--scan-pins", nargs="+", default=["SI", "SE"])
    parser.add_argument("--delay-cells", nargs="+", default=["HB*"])
    parser.add_argument("--inverter", help="master of the inverter put on a net whose complement exists")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the signatures")
    parser.add_argument("--rounds", type=int, default=20, help="most rounds of counterexamples")
    parser.add_argument("--sat", required=True,
                        help="SAT solver command, called as CMD F.cnf F.lrat; exit 20 with an LRAT proof is UNSAT, 10 is SAT")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
    parser.add_argument("--group-size", type=int, default=100, help="most net pairs in one solver run")
    parser.add_argument("--edits", help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write; its proof files go beside it")
    parser.add_argument("--check", action="store_true", help="only prove the routed netlist equal to the new one")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.edits:
        parser.error("--edits is needed unless --check is given")
    arguments.sat = shlex.split(arguments.sat)
    if not arguments.sat:
        parser.error("--sat names no command")

    # deep cones recurse once per gate
    sys.setrecursionlimit(200000)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
