#!/usr/bin/env python3
"""Layout picture of the routed top"""

import argparse
import re
import struct
import sys
import time
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INDEX = re.compile(r"^(?:[gu]_)?(.*?)\[(\d+)\]$")
STATEMENT = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+")

# Label font metrics in text heights, measured on the viewer's sans font, and the
# share of a box that a label may fill
NARROW = set("ijlt.[]|")
WIDE = set("mwMW")
LINE_PITCH = 1.5
LABEL_MARGIN = 0.9

# Fill, frame, line width in pixels and hollow flag of each layer, drawn from the bottom up
STYLES = {
    "die": ("#ffffff", "#202020", 2, 1),
    "routing": ("#e2e2e2", "#e2e2e2", 1, 0),
    "partition": ("#eef0f4", "#4c566a", 2, 0),
    "sram": ("#f3e2b8", "#8a6a1e", 1, 0),
    "tree": ("#2f7fd0", "#2f7fd0", 1, 0),
    "trunk": ("#d0202a", "#d0202a", 1, 0),
    "partition_plate": ("#eef0f4", "#eef0f4", 1, 0),
    "sram_plate": ("#f3e2b8", "#f3e2b8", 1, 0),
    "outside_plate": ("#ffffff", "#ffffff", 1, 0),
    "label": ("#000000", "#000000", 1, 0),
}


def log(message):
    print(f"top_picture: {message}", flush=True)


def fail(message):
    print(f"top_picture: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Routing layer widths, macro sizes and output pins from the LEF files."""
    widths = {}
    macros = {}
    for path in paths:
        block = None
        layer_type = None
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]

                # follow the top-level blocks
                if block is None:
                    if key in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                        block = (key, words[1])
                        layer_type = None
                        if key == "MACRO":
                            macro = {"name": words[1], "size": None, "outputs": set()}
                            macros[words[1]] = macro
                    elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block = (key, key)
                    continue
                if key == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                    macro = None
                    continue

                # routing layer width
                if block[0] == "LAYER":
                    if key == "TYPE":
                        layer_type = words[1]
                    elif key == "WIDTH" and layer_type == "ROUTING" and len(words) == 3:
                        widths.setdefault(block[1], float(words[1]))

                # macro size and outputs
                elif macro is not None:
                    if key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
        log(f"read {path}")
    return widths, macros


def statements(path, section):
    """Each statement of one DEF section, joined over its lines."""
    inside = False
    parts = []
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(parts)
                parts = []


def read_header(path):
    dbu = None
    die = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS") or (dbu and die):
                break
    if dbu is None or die is None:
        fail(f"{path} has no units or die area")
    return dbu, die


def placed_box(origin, orient, size, dbu):
    width = round(size[0] * dbu)
    height = round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def read_components(path, macros, dbu, partition_masters, sram_masters):
    masters = {}
    partitions = []
    srams = []
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        masters[name] = master
        if master not in partition_masters and master not in sram_masters:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place is None:
            fail(f"{name} ({master}) is not placed")
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF gives the size of {master}, needed for {name}")
        box = placed_box((int(place.group(1)), int(place.group(2))), place.group(3), macros[master]["size"], dbu)
        entry = {"name": unescape(name), "master": master, "box": box}
        (partitions if master in partition_masters else srams).append(entry)
    return masters, partitions, srams


def wire_boxes(route, half_widths):
    """Boxes of the wire segments in one routing statement; vias and patches are left out."""
    words = route.split(None, 1)
    if len(words) < 2 or "RECT" in words[1]:
        return
    half = half_widths.get(words[0])
    if half is None:
        return
    points = POINT.findall(words[1])
    previous = None
    for x_text, y_text in points:
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        if previous is not None:
            yield (min(previous[0], x) - half, min(previous[1], y) - half,
                   max(previous[0], x) + half, max(previous[1], y) + half)
        previous = (x, y)


def net_driver(connections, masters, macros):
    for instance, pin in connections:
        if instance == "PIN":
            return f"port {pin}"
        macro = macros.get(masters.get(instance))
        if macro is not None and pin in macro["outputs"]:
            return instance
    return None


def read_nets(path, masters, macros, half_widths, arguments, shapes):
    """Route every net into the routing, trunk or tree shapes; return the clock nets picked."""
    trunk = {}
    tree = []
    count = 0
    segments = 0
    for count, statement in enumerate(statements(path, "NETS"), 1):
        head, _, routing = statement.partition("+")
        name = unescape(head.split()[1])
        connections = CONNECTION.findall(head)
        instances = {instance for instance, _ in connections}
        on_trunk = any(instance.startswith(arguments.trunk_prefix) or instance == arguments.port_buffer
                       for instance in instances)
        if on_trunk:
            target = shapes["trunk"]
            trunk[name] = net_driver(connections, masters, macros) or "no known output"
        elif name.startswith(tuple(arguments.tree_prefix)):
            target = shapes["tree"]
            tree.append(name)
        else:
            target = shapes["routing"]
        if routing:
            for route in STATEMENT.split(routing)[1:]:
                for box in wire_boxes(route, half_widths):
                    target.append(box)
                    segments += 1
        if count % 50000 == 0:
            log(f"{count} nets, {segments} wire segments")
    log(f"{count} nets, {segments} wire segments")
    return trunk, tree


def short_name(name, common_suffix):
    parts = name.split(".")
    if common_suffix and len(parts) > common_suffix:
        parts = parts[:-common_suffix]
    for part in reversed(parts):
        indexed = INDEX.match(part)
        if indexed:
            return indexed.group(1) + indexed.group(2)
    return re.sub(r"^[gu]_", "", parts[0])


def common_suffix_length(names):
    split = [name.split(".") for name in names]
    length = 0
    while all(len(parts) > length + 1 for parts in split) and len({parts[-1 - length] for parts in split}) == 1:
        length += 1
    return length


def label_layouts(text):
    """The label on one line, then split after its first underscore."""
    layouts = [[text]]
    head, separator, tail = text.partition("_")
    if separator and tail:
        layouts.append([head + separator, tail])
    return layouts


def text_width(line):
    return sum(0.5 if character in NARROW else 1.45 if character in WIDE else 0.95 for character in line)


def fit_label(lines, box, rotated, largest):
    """Largest text size in um at which the lines fit into the box."""
    along = (box[3] - box[1]) if rotated else (box[2] - box[0])
    across = (box[2] - box[0]) if rotated else (box[3] - box[1])
    longest = max(text_width(line) for line in lines)
    return min(LABEL_MARGIN * along / longest, LABEL_MARGIN * across / (LINE_PITCH * len(lines)), largest)


def plate_box(centre, lines, size, rotated):
    """Box around a label's text, in the units of its centre and size."""
    along = (max(text_width(line) for line in lines) + 0.4) * size / 2
    across = (LINE_PITCH * len(lines) + 0.1) * size / 2
    if rotated:
        along, across = across, along
    return (round(centre[0] - along), round(centre[1] - across), round(centre[0] + along), round(centre[1] + across))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def outside_spot(box, line, size, obstacles, die_box):
    """Plate beside the box, east, west, north or south, that stays on the die and clear of every obstacle."""
    half_width = (text_width(line) + 0.4) * size / 2
    half_height = (LINE_PITCH + 0.1) * size / 2
    gap = 0.3 * size
    middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    spots = {"east": (box[2] + gap + half_width, middle[1]), "west": (box[0] - gap - half_width, middle[1]),
             "north": (middle[0], box[3] + gap + half_height), "south": (middle[0], box[1] - gap - half_height)}
    for side, centre in spots.items():
        plate = plate_box(centre, [line], size, False)
        on_die = die_box[0] <= plate[0] and die_box[1] <= plate[1] and plate[2] <= die_box[2] and plate[3] <= die_box[3]
        if on_die and not any(overlaps(plate, obstacle) for obstacle in obstacles):
            return plate, side
    return None, None


def labels(db, dbu, pixel, entries, shorten, largest_pixels, obstacles, die_box, arguments):
    """Label every box with its instance name, or a short form where that is too small to read.

    A label that cannot be read inside its box is placed beside it where there is room."""
    smallest = arguments.label_min * pixel
    largest = largest_pixels * pixel
    suffix = common_suffix_length([entry["name"] for entry in entries]) if shorten else 0
    texts = []
    plates = {"inside": [], "outside": []}
    shortened = []
    for entry in entries:
        box = [value / dbu for value in entry["box"]]
        names = [entry["name"], short_name(entry["name"], suffix)] if shorten else [entry["name"]]

        # take the first layout that is readable, else the short form beside the box, else the largest
        candidates = [(name, lines, rotated, fit_label(lines, box, rotated, largest))
                      for name in names for lines in label_layouts(name) for rotated in (False, True)]
        readable = [candidate for candidate in candidates if candidate[3] >= smallest]
        name, lines, rotated, size = readable[0] if readable else max(candidates, key=lambda item: item[3])
        plate = None
        if not readable:
            plate, side = outside_spot(entry["box"], names[-1], largest * dbu, obstacles, die_box)
            if plate is not None:
                name, lines, rotated, size = names[-1], [names[-1]], False, largest
                obstacles.append(plate)
                entry["beside"] = side
        if size < smallest:
            log(f"warning: label {name} of {entry['name']} is {size / pixel:.1f} pixels high")
        if name != entry["name"]:
            shortened.append((name, entry["name"]))
        entry["label"] = name

        # centre the text in its box or beside it, on a plate that keeps the clock wires off it
        if plate is None:
            centre = ((entry["box"][0] + entry["box"][2]) // 2, (entry["box"][1] + entry["box"][3]) // 2)
            plates["inside"].append(db.Box(*plate_box(centre, lines, size * dbu, rotated)))
        else:
            centre = ((plate[0] + plate[2]) // 2, (plate[1] + plate[3]) // 2)
            plates["outside"].append(db.Box(*plate))
        text = db.Text("\n".join(lines), db.Trans(1 if rotated else 0, False, centre[0], centre[1]))
        text.size = round(size * dbu)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        texts.append(text)
    return texts, plates, shortened


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def caption(partitions, srams, shortened, trunk, tree, arguments):
    """Caption for the README; indexed names are written once with N."""
    partition_masters = ", ".join(sorted({partition["master"] for partition in partitions}))
    sram_masters = ", ".join(sorted({sram["master"] for sram in srams}))
    text = [f"Routed top ({arguments.def_file.name}), drawn from the DEF. The {counted(len(partitions), 'partition')} "
            f"({partition_masters}) are outlined and labelled with their instance names. "
            f"The {counted(len(srams), 'SRAM')} ({sram_masters}) are drawn in tan."]
    groups = {}
    for short, full in shortened:
        groups.setdefault(re.sub(r"\d+$", "N", short), set()).add(re.sub(r"\[\d+\]", "[N]", full))
    if groups:
        forms = [f"{short} is {' or '.join(sorted(full))}" for short, full in sorted(groups.items())]
        text.append("SRAM labels shorten the instance names: " + ", ".join(forms) + ".")
    sides = {}
    for entry in partitions + srams:
        if entry.get("beside"):
            sides.setdefault(entry["beside"], []).append(entry["label"])
    if sides:
        places = [f"{' and '.join(names)} to the {side}" for side, names in sides.items()]
        text.append(f"Where a box is too small for a readable label, the label stands beside it: {', '.join(places)}.")
    text.append(f"The core_clk trunk ({counted(len(trunk), 'net')}, from the clock port through the clock mux and the "
                f"{arguments.trunk_prefix}* buffers) is red.")
    if tree:
        text.append(f"The core_clk distribution nets ({', '.join(p + '*' for p in arguments.tree_prefix)}, "
                    f"{counted(len(tree), 'net')}) are blue.")
    text.append("All other signal routing is light grey. The power grid and the standard cells are not drawn.")
    return " ".join(text)


def png_size(path):
    with open(path, "rb") as image:
        header = image.read(24)
    if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n":
        return None
    return struct.unpack(">II", header[16:24])


def missing_colours(lay, path, kinds):
    """Kinds whose fill colour appears in no pixel of the picture."""
    image = lay.PixelBuffer.read_png(str(path))
    wanted = {int(STYLES[kind][0][1:], 16): kind for kind in kinds}
    found = set()
    for y in range(image.height()):
        for x in range(image.width()):
            colour = image.pixel(x, y) & 0xffffff
            if colour in wanted:
                found.add(wanted[colour])
    return [kind for kind in kinds if kind not in found]


def render(db, lay, layout, top, layer_of, window, width, height, arguments):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("show-scale-bar", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", STYLES["label"][1])
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for kind in STYLES:
        fill, frame, line_width, hollow = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_of[kind]}/0@{index + 1}"
        properties.name = kind
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = line_width
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(str(arguments.out), width, height, 0, arguments.oversampling, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Layout picture of the routed top")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True,
                        help="technology LEF first, then cell, macro and partition LEFs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--partition-master", nargs="+", default=["ssa_lane"])
    parser.add_argument("--sram-master", nargs="+", default=["fakeram_256x64", "fakeram7_128x64"])
    parser.add_argument("--trunk-prefix", default="core_clk_trunk_")
    parser.add_argument("--port-buffer", default="core_clk_port_buffer")
    parser.add_argument("--tree-prefix", nargs="+", default=["core_clk_band", "core_clk_lanes"])
    parser.add_argument("--trunk-pixels", type=float, default=4.0)
    parser.add_argument("--tree-pixels", type=float, default=2.0)
    parser.add_argument("--label-min", type=float, default=12.0, help="smallest readable label in pixels")
    parser.add_argument("--label-max", type=float, default=15.0, help="largest SRAM label in pixels")
    parser.add_argument("--partition-label-max", type=float, default=18.0, help="largest partition label in pixels")
    parser.add_argument("--oversampling", type=int, default=1)
    arguments = parser.parse_args()
    start = time.time()

    # check the inputs
    for path in [arguments.def_file, *arguments.lef]:
        if not path.is_file():
            fail(f"missing file {path}")
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the klayout module is not importable in {sys.executable}: {error}")

    # read the views
    widths, macros = read_lef(arguments.lef)
    if not widths:
        fail("no routing layer in the LEF files; the technology LEF must be among them")
    dbu, die = read_header(arguments.def_file)
    half_widths = {layer: max(1, round(width * dbu / 2)) for layer, width in widths.items()}
    log(f"{len(widths)} routing layers and {len(macros)} macros from {len(arguments.lef)} LEF files")

    # pick the partitions and SRAMs
    masters, partitions, srams = read_components(arguments.def_file, macros, dbu, set(arguments.partition_master),
                                                 set(arguments.sram_master))
    log(f"{len(masters)} components, {len(partitions)} partitions, {len(srams)} SRAMs")
    if not partitions:
        fail(f"no partition ({' '.join(arguments.partition_master)}) in {arguments.def_file}")
    if not srams:
        fail(f"no SRAM ({' '.join(arguments.sram_master)}) in {arguments.def_file}")

    # route the nets into their classes
    shapes = {kind: [] for kind in ("routing", "tree", "trunk")}
    trunk, tree = read_nets(arguments.def_file, masters, macros, half_widths, arguments, shapes)
    if not trunk or not shapes["trunk"]:
        fail(f"no routed trunk net (pin on {arguments.trunk_prefix}* or {arguments.port_buffer})")
    for name, driver in trunk.items():
        log(f"trunk net {name} driven by {driver}")
    log(f"{len(tree)} distribution nets")

    # size the picture
    die_x = [x for x, _ in die]
    die_y = [y for _, y in die]
    die_box = (min(die_x), min(die_y), max(die_x), max(die_y))
    margin = round(0.015 * (die_box[2] - die_box[0]))
    window_box = (die_box[0] - margin, die_box[1] - margin, die_box[2] + margin, die_box[3] + margin)
    width = arguments.width
    height = round(width * (window_box[3] - window_box[1]) / (window_box[2] - window_box[0]))
    pixel = (window_box[2] - window_box[0]) / dbu / width
    log(f"picture {width} x {height} pixels at {pixel:.3f} um per pixel")

    # build the layout
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("top_picture")
    layer_of = {kind: number for number, kind in enumerate(STYLES, 1)}
    cell_shapes = {kind: top.shapes(layout.layer(number, 0)) for kind, number in layer_of.items()}
    for box in shapes["routing"]:
        cell_shapes["routing"].insert(db.Box(*box))
    for kind, pixels in (("tree", arguments.tree_pixels), ("trunk", arguments.trunk_pixels)):
        bold = round(pixels * pixel * dbu / 2)
        for box in shapes[kind]:
            cell_shapes[kind].insert(db.Box(box[0], box[1], box[2], box[3]).enlarged(bold, bold))
    cell_shapes["die"].insert(db.Polygon([db.Point(x, y) for x, y in die]) if len(die) > 2 else db.Box(*die_box))
    for entry in partitions:
        cell_shapes["partition"].insert(db.Box(*entry["box"]))
    for entry in srams:
        cell_shapes["sram"].insert(db.Box(*entry["box"]))

    # label the partitions and SRAMs
    obstacles = [entry["box"] for entry in partitions + srams]
    partition_labels, partition_plates, _ = labels(db, dbu, pixel, partitions, False, arguments.partition_label_max,
                                                   obstacles, die_box, arguments)
    sram_labels, sram_plates, shortened = labels(db, dbu, pixel, srams, True, arguments.label_max, obstacles,
                                                 die_box, arguments)
    for text in partition_labels + sram_labels:
        cell_shapes["label"].insert(text)
    for kind, plates in (("partition_plate", partition_plates), ("sram_plate", sram_plates)):
        for box in plates["inside"]:
            cell_shapes[kind].insert(box)
        for box in plates["outside"]:
            cell_shapes["outside_plate"].insert(box)

    # draw
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    if arguments.out.exists():
        arguments.out.unlink()
    window = db.DBox(*[value / dbu for value in window_box])
    try:
        render(db, lay, layout, top, layer_of, window, width, height, arguments)
    except Exception as error:
        fail(f"rendering failed: {error}")
    if not arguments.out.is_file() or arguments.out.stat().st_size == 0:
        fail(f"no picture written to {arguments.out}")
    # check the picture, and remove a bad one so that it is not taken for a good one
    written = png_size(arguments.out)
    missing = missing_colours(lay, arguments.out, ("trunk", "sram", "partition", "label")) if written else []
    if written != (width, height) or missing:
        arguments.out.unlink()
        if missing:
            fail(f"{arguments.out} shows nothing in the colour of {', '.join(missing)}")
        fail(f"{arguments.out} is not a PNG of {width} x {height} pixels")
    log(f"wrote {arguments.out} ({written[0]} x {written[1]}) in {time.time() - start:.0f} s")
    print(caption(partitions, srams, shortened, trunk, tree, arguments), flush=True)


if __name__ == "__main__":
    main()
