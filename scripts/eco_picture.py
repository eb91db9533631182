#!/usr/bin/env python3
"""Layout picture of an ECO"""

import argparse
import re
import sys
import time
from pathlib import Path

from top_picture import placed_box, png_size, statements, unescape

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# LEF classes of fill, decap and tap cells, which the router's fill step lays again around new cells
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}

# Fill, frame, line width in pixels and hollow flag of each layer, drawn from the bottom up
STYLES = {
    "die": ("#ffffff", "#202020", 2, 1),
    "unchanged": ("#d4d4d4", "#d4d4d4", 1, 0),
    "added": ("#e0201c", "#e0201c", 1, 0),
    "removed": ("#1f4fd8", "#1f4fd8", 1, 1),
    "moved": ("#f08c00", "#f08c00", 1, 0),
    "label": ("#000000", "#000000", 1, 0),
    "cover": ("#ffffff", "#ffffff", 1, 0),
}

# Colour that shows a kind in the picture: the frame of a hollow layer, else the fill
SHOWN_COLOUR = {kind: style[1] if style[3] else style[0] for kind, style in STYLES.items()}


def log(message):
    print(f"eco_picture: {message}", flush=True)


def fail(message):
    print(f"eco_picture: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO" and len(words) > 1:
                        name = words[1]
                        macro = {"size": None, "class": None}
                        macros[name] = macro
                    continue
                if key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is None and key == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
        log(f"read {path}")
    return macros


def read_header(path):
    dbu = None
    die = None
    components = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                components = int(line.split()[1])
                break
    if dbu is None or die is None:
        fail(f"{path} has no units or die area")
    if not components:
        fail(f"{path} has no components")
    return dbu, die, components


def points(corners):
    return " ".join(f"( {x} {y} )" for x, y in corners)


def read_components(path, macros, dbu, count):
    """Placement of every logic cell, keyed by the instance name as the DEF writes it."""
    cells = {}
    physical = 0
    total = 0
    for statement in statements(path, "COMPONENTS"):
        total += 1
        words = statement.split()
        name, master = words[1], words[2]
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            fail(f"no LEF gives the size of {master}, needed for {unescape(name)} in {path}")
        if PHYSICAL_CLASSES & set((macro["class"] or "").split()):
            physical += 1
            continue
        place = PLACEMENT.search(statement)
        if place is None:
            fail(f"{unescape(name)} ({master}) in {path} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        cells[name] = {"master": master, "origin": origin, "orient": place.group(3),
                       "box": placed_box(origin, place.group(3), macro["size"], dbu)}

    # A short section means a cut-off DEF, which would show as removed cells.
    if total != count:
        fail(f"{path} declares {count} components but lists {total}")
    log(f"{path}: {total} components, {len(cells)} logic cells, {physical} fill, decap and tap cells left out")
    return cells


def compare(start, final):
    """Split the logic cells into unchanged, added, removed and moved ones."""
    kinds = {"unchanged": [], "added": [], "removed": [], "moved": []}
    resized = 0
    for name, cell in final.items():
        old = start.get(name)
        if old is None:
            kinds["added"].append((name, cell))
        elif (old["origin"], old["orient"]) != (cell["origin"], cell["orient"]):
            kinds["moved"].append((name, cell))
        else:
            kinds["unchanged"].append((name, cell))
            if old["master"] != cell["master"]:
                resized += 1
    for name, cell in start.items():
        if name not in final:
            kinds["removed"].append((name, cell))
    return kinds, resized


def missing_colours(lay, path, kinds, rows):
    """Kinds whose colour appears in no pixel of the top rows, which hold the die and not the legend."""
    image = lay.PixelBuffer.read_png(str(path))
    wanted = {int(SHOWN_COLOUR[kind][1:], 16): kind for kind in kinds}
    found = set()
    for y in range(min(rows, image.height())):
        for x in range(image.width()):
            colour = image.pixel(x, y) & 0xffffff
            if colour in wanted:
                found.add(wanted[colour])
    return [kind for kind in kinds if kind not in found]


def legend(db, shapes, kinds, die_box, pixel, dbu, arguments):
    """Title and one row per kind with its swatch and count, below the die."""
    size = round(arguments.legend_pixels * pixel * dbu)
    pitch = round(1.6 * size)
    # Cover the origin of each text, which the viewer marks with a dot.
    dot = round(pixel * dbu)
    rows = [(None, arguments.title)]
    nouns = {"unchanged": "unchanged", "added": "added", "removed": "removed (outline)", "moved": "moved"}
    for kind, noun in nouns.items():
        count = len(kinds[kind])
        rows.append((kind, f"{count} {'cell' if count == 1 else 'cells'} {noun}"))
    top = die_box[1] - pitch
    for row, (kind, line) in enumerate(rows):
        middle = top - row * pitch
        left = die_box[0]
        if kind is not None:
            shapes[kind].insert(db.Box(left, middle - size // 2, left + size, middle + size // 2))
            left += round(1.5 * size)
        text = db.Text(line, db.Trans(left, middle))
        text.size = size
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        shapes["label"].insert(text)
        shapes["cover"].insert(db.Box(left - dot, middle - dot, left + dot // 2, middle + dot))
    return die_box[1] - (len(rows) + 1) * pitch


def render(lay, layout, top, layer_of, window, width, height, arguments):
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
    view.save_image_with_options(str(arguments.out), width, height, 0, 1, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Layout picture of an ECO")
    parser.add_argument("--start", type=Path, required=True, help="routed DEF before the ECO")
    parser.add_argument("--final", type=Path, required=True, help="routed DEF after the ECO")
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True,
                        help="technology LEF and the cell LEFs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="ECO")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--legend-pixels", type=float, default=14.0, help="legend text height in pixels")
    arguments = parser.parse_args()
    start_time = time.time()

    # check the inputs
    for path in [arguments.start, arguments.final, *arguments.lef]:
        if not path.is_file():
            fail(f"missing file {path}")
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the klayout module is not importable in {sys.executable}: {error}")

    # read the views
    macros = read_lef(arguments.lef)
    log(f"{len(macros)} macros from {len(arguments.lef)} LEF files")
    dbu, die, start_count = read_header(arguments.start)
    final_dbu, final_die, final_count = read_header(arguments.final)
    if final_dbu != dbu:
        fail(f"{arguments.final} has {final_dbu} units per um and {arguments.start} has {dbu}")
    if final_die != die:
        fail(f"the die of {arguments.final} is {points(final_die)} and that of {arguments.start} is {points(die)}")
    start = read_components(arguments.start, macros, dbu, start_count)
    final = read_components(arguments.final, macros, dbu, final_count)

    # compare by instance name
    kinds, resized = compare(start, final)
    log(", ".join(f"{len(kinds[kind])} {kind}" for kind in kinds))
    if resized:
        log(f"{resized} cells kept their place with another master")
    for name, cell in kinds["moved"]:
        old = start[name]
        log(f"warning: {unescape(name)} moved from {old['origin']} {old['orient']} to {cell['origin']} {cell['orient']}")
    if not kinds["added"] and not kinds["removed"] and not kinds["moved"]:
        fail(f"no logic cell differs between {arguments.start} and {arguments.final}")

    # size the picture, with the legend below the die
    die_x = [x for x, _ in die]
    die_y = [y for _, y in die]
    die_box = (min(die_x), min(die_y), max(die_x), max(die_y))
    margin = round(0.03 * (die_box[2] - die_box[0]))
    width = arguments.width
    pixel = (die_box[2] - die_box[0] + 2 * margin) / dbu / width

    # build the layout
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco_picture")
    layer_of = {kind: number for number, kind in enumerate(STYLES, 1)}
    shapes = {kind: top.shapes(layout.layer(number, 0)) for kind, number in layer_of.items()}
    shapes["die"].insert(db.Polygon([db.Point(x, y) for x, y in die]) if len(die) > 2 else db.Box(*die_box))
    for kind in ("unchanged", "added", "removed", "moved"):
        for _, cell in kinds[kind]:
            shapes[kind].insert(db.Box(*cell["box"]))
    legend_bottom = legend(db, shapes, kinds, die_box, pixel, dbu, arguments)
    window_box = (die_box[0] - margin, legend_bottom - margin, die_box[2] + margin, die_box[3] + margin)
    height = round(width * (window_box[3] - window_box[1]) / (window_box[2] - window_box[0]))
    die_rows = round((window_box[3] - die_box[1]) / dbu / pixel)
    log(f"picture {width} x {height} pixels at {pixel:.3f} um per pixel")

    # draw
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    if arguments.out.exists():
        arguments.out.unlink()
    window = db.DBox(*[value / dbu for value in window_box])
    try:
        render(lay, layout, top, layer_of, window, width, height, arguments)
    except Exception as error:
        fail(f"rendering failed: {error}")
    if not arguments.out.is_file() or arguments.out.stat().st_size == 0:
        fail(f"no picture written to {arguments.out}")

    # check the picture, and remove a bad one so that it is not taken for a good one
    written = png_size(arguments.out)
    shown = ["unchanged"] + [kind for kind in ("added", "removed", "moved") if kinds[kind]]
    missing = missing_colours(lay, arguments.out, shown, die_rows) if written else []
    if written != (width, height) or missing:
        arguments.out.unlink()
        if missing:
            fail(f"the die in {arguments.out} shows nothing in the colour of {', '.join(missing)}")
        fail(f"{arguments.out} is not a PNG of {width} x {height} pixels")
    log(f"wrote {arguments.out} ({written[0]} x {written[1]}) in {time.time() - start_time:.0f} s")


if __name__ == "__main__":
    main()
