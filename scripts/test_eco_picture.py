"""ECO picture on small hand-made lanes"""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "eco_picture.py"
START = CASES / "eco_picture_start.def"


@pytest.fixture(scope="module")
def python():
    """The Python named by PYTHON_EXE; one without klayout fails the tests rather than skipping them."""
    executable = os.environ.get("PYTHON_EXE")
    if not executable:
        pytest.fail("PYTHON_EXE is not set: it must name a Python 3 that can import the klayout module")
    check = subprocess.run([executable, "-c", "import klayout.db, klayout.lay"], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    if check.returncode != 0:
        pytest.fail(f"PYTHON_EXE={executable} cannot import the klayout module:\n{check.stdout}")
    return executable


@pytest.fixture(scope="module")
def lefs():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    files = [platform / "lef" / "asap7_tech_1x_201209.lef", platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        pytest.fail(f"missing LEF files: {' '.join(missing)}")
    return files


def draw(python, lefs, start, final, out):
    result = subprocess.run([python, str(SCRIPT), "--start", str(start), "--final", str(final),
                             "--lef", *map(str, lefs), "--out", str(out)],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result


def test_draws_a_good_pair(python, lefs, tmp_path):
    out = tmp_path / "good.png"
    result = draw(python, lefs, START, CASES / "eco_picture_final.def", out)
    assert result.returncode == 0
    assert "11 components, 7 logic cells, 4 fill, decap and tap cells left out" in result.stdout
    assert "12 components, 8 logic cells, 4 fill, decap and tap cells left out" in result.stdout
    assert "5 unchanged, 3 added, 2 removed, 0 moved" in result.stdout
    assert out.stat().st_size > 0


def test_counts_a_moved_cell(python, lefs, tmp_path):
    out = tmp_path / "moved.png"
    result = draw(python, lefs, START, CASES / "eco_picture_moved.def", out)
    assert result.returncode == 0
    assert "4 unchanged, 3 added, 2 removed, 1 moved" in result.stdout
    assert "warning: _105_ moved from (2160, 1350) FS to (2592, 1350) FS" in result.stdout
    assert out.stat().st_size > 0


def test_fails_on_another_die(python, lefs, tmp_path):
    out = tmp_path / "other_die.png"
    result = draw(python, lefs, START, CASES / "eco_picture_other_die.def", out)
    assert result.returncode == 1
    assert "error: the die of" in result.stdout
    assert not out.exists()


def test_fails_without_a_change(python, lefs, tmp_path):
    out = tmp_path / "no_change.png"
    result = draw(python, lefs, START, CASES / "eco_picture_no_change.def", out)
    assert result.returncode == 1
    assert "error: no logic cell differs" in result.stdout
    assert not out.exists()


def test_fails_without_components(python, lefs, tmp_path):
    out = tmp_path / "no_components.png"
    result = draw(python, lefs, START, CASES / "eco_picture_no_components.def", out)
    assert result.returncode == 1
    assert "eco_picture_no_components.def has no components" in result.stdout
    assert not out.exists()


def test_fails_on_a_missing_lef(python, lefs, tmp_path):
    out = tmp_path / "no_lef.png"
    result = draw(python, lefs[:1], START, CASES / "eco_picture_final.def", out)
    assert result.returncode == 1
    assert "error: no LEF gives the size of" in result.stdout
    assert not out.exists()
