#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    """The flow's settings: each 'set name value' line of a setup script."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Size and class of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                sizes[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name]["width"] = float(words[1])
                sizes[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_def(path):
    """Die, rows, components, pins and wiring layers of a DEF."""
    design = {"components": [], "pins": {}, "rows": [], "net_layers": set(), "supply_layers": set(), "nets": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                step = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
                design["rows"].append((float(words[3]), float(words[4]), count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, statement):
    """One DEF statement of a section."""
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "placed": place is not None,
            "x": float(place.group(2)) if place else 0.0,
            "y": float(place.group(3)) if place else 0.0,
            "orient": place.group(4) if place else "",
        })
    elif section == "PINS":
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) if place else None,
            "y": float(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["net_layers"].add(layer)
        connections = statement.split("+", 1)[0]
        design["nets"].append([(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["supply_layers"].add(layer)


class Report:
    """Prints each item and counts the misses."""

    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.misses += 1

    def note(self, name, detail):
        print(f"note  {name}: {detail}")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_edge(pin, die, dbu, tolerance):
    x, y = pin["x"] / dbu, pin["y"] / dbu
    edges = []
    if abs(y - die[3]) <= tolerance:
        edges.append("north")
    if abs(y - die[1]) <= tolerance:
        edges.append("south")
    if abs(x - die[2]) <= tolerance:
        edges.append("east")
    if abs(x - die[0]) <= tolerance:
        edges.append("west")
    return edges


def check(args):
    settings = read_settings(args.settings)
    lefs = [f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += glob.glob(f"{PLATFORM_DIR}/lef/fakeram*.lef") + args.lef
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    report = Report()
    print(f"check: {args.def_file} against {args.settings}")

    # outline and utilization
    row_height = 0.270
    core = (min(x for x, _, _ in design["rows"]) / dbu, min(y for _, y, _ in design["rows"]) / dbu,
            max(x + width for x, _, width in design["rows"]) / dbu, max(y for _, y, _ in design["rows"]) / dbu + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    area = 0.0
    unknown = set()
    unplaced = []
    macros = []
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        if not component["placed"]:
            unplaced.append(component["name"])
        area += size["width"] * size["height"]
        if size["class"] == "BLOCK":
            macros.append((component, size))
    report.item("masters", not unknown, f"{len(unknown)} masters without a LEF view" + (f" ({sorted(unknown)[:5]})" if unknown else ""))
    report.item("placement", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced")
    target = float(settings["core_utilization"]) * 100
    utilization = 100.0 * area / core_area
    ceiling = float(settings.get("utilization_ceiling", 85.0))
    report.item("utilization", target - 2.0 <= utilization <= ceiling,
                f"{utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core (floorplan target {target:.0f}%, at most {ceiling:.0f}% once placed)")
    if "aspect_ratio" in settings:
        aspect = core_height / core_width
        wanted = float(settings["aspect_ratio"])
        report.item("aspect", abs(aspect - wanted) <= 0.02 * wanted, f"core height over width {aspect:.3f} (target {wanted:.2f})")

    # macros: orientation, overlap, halo and channels
    orients = settings.get("macro_orientations", ["R0", "MY"])
    if macros:
        wrong = [f"{c['name']} {ORIENT_NAMES.get(c['orient'], c['orient'])}" for c, _ in macros
                 if ORIENT_NAMES.get(c["orient"], c["orient"]) not in orients]
        report.item("macro orientation", not wrong, f"{len(macros)} macros, {len(wrong)} not in {orients}" + (f" ({wrong[:4]})" if wrong else ""))
        boxes = [(c["name"], c["x"] / dbu, c["y"] / dbu, c["x"] / dbu + s["width"], c["y"] / dbu + s["height"]) for c, s in macros]
        outside = [b[0] for b in boxes if b[1] < die[0] or b[2] < die[1] or b[3] > die[2] or b[4] > die[3]]
        report.item("macros inside", not outside, f"{len(outside)} macros outside the die")
        overlaps = []
        for i, first in enumerate(boxes):
            for second in boxes[i + 1:]:
                if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                    overlaps.append(f"{first[0]}/{second[0]}")
        report.item("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")
        halo = float(settings.get("macro_halo", 0.0))
        intruders = []
        for component in design["components"]:
            size = sizes.get(component["master"])
            if size is None or size["class"] == "BLOCK":
                continue
            x0, y0 = component["x"] / dbu, component["y"] / dbu
            x1, y1 = x0 + size["width"], y0 + size["height"]
            for box in boxes:
                if x0 < box[3] + halo - 0.001 and box[1] - halo + 0.001 < x1 and y0 < box[4] + halo - 0.001 and box[2] - halo + 0.001 < y1:
                    intruders.append(f"{component['name']} by {box[0]}")
                    break
        report.item("macro halo", not intruders, f"{len(intruders)} cells within {halo} um of a macro" + (f" ({intruders[:3]})" if intruders else ""))
        if "channel_max" in settings:
            pattern = settings.get("partition_pattern", "u_lane*")
            row = sorted((b for b in boxes if fnmatch.fnmatchcase(b[0], pattern)), key=lambda b: b[1])
            gaps = [round(second[1] - first[3], 3) for first, second in zip(row, row[1:])]
            limit = float(settings["channel_max"])
            same_row = len({round(b[2], 3) for b in row}) <= 1
            report.item("partition row", bool(row) and same_row and all(0 <= g <= limit for g in gaps),
                        f"{len(row)} partitions in one row: {same_row}, channels {gaps} um (at most {limit})")
            if row:
                top_gap = die[3] - max(b[4] for b in row)
                strip = float(settings.get("north_strip", 0.0))
                report.item("north strip", top_gap >= strip, f"{top_gap:.2f} um above the partitions (at least {strip})")
    else:
        report.note("macros", "none in this level")

    # pin sides
    tolerance = 0.5
    sides = {side: settings.get(f"{side}_pins", []) for side in ("north", "south", "east", "west")}
    sides = {side: patterns if isinstance(patterns, list) else [patterns] for side, patterns in sides.items()}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        edges = pin_edge(pin, die, dbu, tolerance)
        wanted = [side for side, patterns in sides.items() if matches(name, [p for p in patterns if p != "*"])]
        wanted += [side for side, patterns in sides.items() if "*" in patterns]
        if wanted and not set(wanted[:1]) & set(edges):
            misplaced.append(f"{name} on {edges or 'no edge'}, wants {wanted[0]}")
    report.item("pin sides", not misplaced, f"{len(design['pins'])} pins, {len(misplaced)} off their edge" + (f" ({misplaced[:4]})" if misplaced else ""))
    if "corner_pins" in settings:
        corner_reach = float(settings.get("corner_reach", 20.0))
        far = []
        for name in settings["corner_pins"] if isinstance(settings["corner_pins"], list) else [settings["corner_pins"]]:
            pin = design["pins"].get(name)
            if pin is None or pin["x"] is None or pin["x"] / dbu - die[0] > corner_reach or pin["y"] / dbu - die[1] > corner_reach:
                far.append(name)
        report.item("corner pins", not far, f"within {corner_reach} um of the southwest corner" + (f", not: {far}" if far else ""))

    # routing layers
    top_signal = settings["signal_layers"].split("-")[1] if isinstance(settings["signal_layers"], str) else settings["signal_layers"][-1]
    high = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and layer_index(pin["layer"]) > layer_index(top_signal)})
    high_wires = sorted(layer for layer in design["net_layers"] if layer_index(layer) > layer_index(top_signal))
    report.item("signal layers", not high and not high_wires, f"pins and wires at or below {top_signal}" + (f"; above: {high + high_wires}" if high or high_wires else ""))
    top_supply = settings.get("supply_pin_layer", top_signal)
    high_supply = sorted(layer for layer in design["supply_layers"] if layer_index(layer) > layer_index(top_supply))
    report.item("supply layers", bool(design["supply_layers"]) and not high_supply,
                f"grid on {sorted(design['supply_layers'], key=layer_index)}, at most {top_supply}")

    # scan
    scan_flops = sum(1 for c in design["components"] if c["master"].startswith("SDFH"))
    plain_flops = [c["name"] for c in design["components"] if re.match(r"DFFHQN|DFFHQx", c["master"])]
    async_flops = sum(1 for c in design["components"] if c["master"].startswith("DFFASRHQN"))
    report.item("scan flops", scan_flops > 0 and not plain_flops,
                f"{scan_flops} scan flops, {len(plain_flops)} plain flops left, {async_flops} reset synchronizer flops unscanned")
    if args.scan_report:
        counts = dict(line.split() for line in open(args.scan_report) if line.strip())
        report.item("scan swap", int(counts.get("scan_flops", -1)) == scan_flops,
                    f"swap reported {counts.get('scan_flops')}, layout holds {scan_flops}")
    if args.chains:
        partitions = {c["name"] for c, _ in macros if fnmatch.fnmatchcase(c["name"], settings.get("partition_pattern", "-"))}
        check_chains(design, settings, report, partitions)
    else:
        report.note("scan chains", "not checked: this level's chains are not stitched yet")

    print(f"check: {report.misses} misses")
    return 1 if report.misses else 0


def check_chains(design, settings, report, partitions=()):
    """Trace each chain from scan_in[k] to scan_out[k] through buffers, inverters, delay cells and lockups.

    A chain that enters a partition on its scan_in[j] leaves it on its
    scan_out[j], and counts none of the partition's flops.
    """
    masters = {c["name"]: c["master"] for c in design["components"]}
    nets_of = {}
    for index, net in enumerate(design["nets"]):
        for connection in net:
            nets_of.setdefault(connection, index)
    passing = ("BUF", "HB", "INV", "DLL")
    outputs = {"BUF": "Y", "HB": "Y", "INV": "Y", "DLL": "Q"}
    scan_ins = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                      key=lambda name: int(re.search(r"\d+", name).group()))
    if not any(("PIN", name) in nets_of for name in scan_ins):
        report.item("scan chains", False, "no scan input is connected")
        return

    def successors(net_index):
        """Scan inputs and scan outputs that a net reaches through passing cells, and the lockups passed."""
        found, lockups, seen, queue = [], 0, set(), [net_index]
        while queue:
            index = queue.pop()
            if index in seen:
                continue
            seen.add(index)
            for inst, pin in design["nets"][index]:
                master = masters.get(inst, "")
                kind = next((prefix for prefix in passing if master.startswith(prefix)), None)
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append((inst, pin))
                elif inst in partitions and pin.startswith("scan_in["):
                    found.append((inst, pin))
                elif kind and pin in ("A", "D"):
                    lockups += kind == "DLL"
                    following = nets_of.get((inst, outputs[kind]))
                    if following is not None:
                        queue.append(following)
        return found, lockups

    first_stages = settings.get("synchronizer_first_stages", [])
    first_stages = first_stages if isinstance(first_stages, list) else [first_stages]
    on_chains, lengths, problems, lockup_total, crossings = set(), [], [], 0, 0
    for name in scan_ins:
        bit = re.search(r"\d+", name).group()
        net_index = nets_of.get(("PIN", name))
        flops, lockups = [], 0
        while net_index is not None:
            found, passed = successors(net_index)
            lockups += passed
            if len(found) != 1:
                problems.append(f"{name} splits or stops after {len(flops)} flops ({len(found)} successors)")
                break
            inst, pin = found[0]
            if inst in partitions:
                crossings += 1
                net_index = nets_of.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst == "PIN":
                if pin != f"scan_out[{bit}]":
                    problems.append(f"{name} ends at {pin}")
                elif flops and matches(flops[-1], first_stages):
                    problems.append(f"{name} ends on a synchronizer's first stage {flops[-1]}")
                break
            if inst in on_chains:
                problems.append(f"{name} meets {inst} a second time")
                break
            on_chains.add(inst)
            flops.append(inst)
            net_index = nets_of.get((inst, "QN"))
        if net_index is None:
            problems.append(f"{name} stops after {len(flops)} flops")
        if flops:
            lengths.append(len(flops))
            lockup_total += lockups
    scan_flops = {c["name"] for c in design["components"] if c["master"].startswith("SDFH")}
    missing = len(scan_flops - on_chains)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced: {lengths}")
    passing_note = f", {crossings} through partitions" if crossings else ""
    report.item("scan chains", not problems,
                f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                f"{lockup_total} lockup latches{passing_note}" + (f"; {'; '.join(problems[:5])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-report")
    parser.add_argument("--chains", action="store_true", help="trace the stitched scan chains")
    args = parser.parse_args()
    sys.exit(check(args))


if __name__ == "__main__":
    main()
