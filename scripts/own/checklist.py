"""Check list shared by the project's own sign-off scripts"""

import os
import re
import shutil
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_LEFS = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM_DIR / "lef" / "fakeram_256x64.lef", PLATFORM_DIR / "lef" / "fakeram7_128x64.lef"]


class CannotRun(Exception):
    """An input, a tool or a report section is missing or unreadable."""


class Checklist:
    """Prints each item as it is judged and closes with the counts."""

    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0
        print(f"{title}: start", flush=True)

    def step(self, text):
        print(f"{self.title}: {text}", flush=True)

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print(f"note  {text}", flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def run_checks(title, body):
    """Run body(checklist), counting anything that cannot run as a failure."""
    checklist = Checklist(title)
    try:
        body(checklist)
    except CannotRun as error:
        checklist.item("run", False, f"cannot run: {error}")
    sys.exit(checklist.close())


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no {what} at {path}")
    return path


def need_tool(variable, default=None):
    """The command named by an environment variable, split into words."""
    command = os.environ.get(variable, default or "")
    words = command.split()
    if not words or shutil.which(words[0]) is None:
        raise CannotRun(f"{variable} names no installed command ({command!r})")
    return words


def read_pending(path):
    """The project's own rows of the open items, whose keys have no colon."""
    path = need_file(path, "open items list")
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def read_lef_macros(paths):
    """Class and size of every macro in some LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in need_file(path, "LEF").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "width": None, "height": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_statements(path, section):
    """Each statement of one DEF section, joined onto one line."""
    inside = False
    found = False
    statement = []
    with open(need_file(path, "DEF")) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = found = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                break
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []
    if not found:
        raise CannotRun(f"{path} has no {section} section")


def def_header(path):
    """Units, die area and rows of a DEF, read up to its components."""
    header = {"dbu": None, "die": None, "rows": []}
    with open(need_file(path, "DEF")) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[0] == "UNITS":
                header["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(number) for number in re.findall(r"-?\d+", line)]
                header["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                count_x = int(words[7]) if words[6] == "DO" else 1
                step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
                header["rows"].append((float(words[3]), float(words[4]), count_x * step_x))
    if header["dbu"] is None or header["die"] is None or not header["rows"]:
        raise CannotRun(f"{path} lacks units, die area or rows")
    return header
