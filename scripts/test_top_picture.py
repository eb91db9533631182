"""Top picture on small hand-made tops"""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "top_picture.py"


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
    files = [platform / "lef" / "asap7_tech_1x_201209.lef", platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
             platform / "lef" / "fakeram_256x64.lef", CASES / "top_picture_lane.lef"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        pytest.fail(f"missing LEF files: {' '.join(missing)}")
    return files


def draw(python, lefs, case, out):
    result = subprocess.run([python, str(SCRIPT), "--def", str(case), "--lef", *map(str, lefs), "--out", str(out)],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout)
    return result


def test_draws_a_good_top(python, lefs, tmp_path):
    out = tmp_path / "good.png"
    result = draw(python, lefs, CASES / "top_picture_good.def", out)
    assert result.returncode == 0
    assert "1 partitions, 2 SRAMs" in result.stdout
    assert "trunk net core_clk_trunk_0_out driven by core_clk_trunk_0" in result.stdout
    assert "1 distribution nets" in result.stdout
    assert out.stat().st_size > 0


def test_fails_without_a_partition(python, lefs, tmp_path):
    out = tmp_path / "no_lane.png"
    result = draw(python, lefs, CASES / "top_picture_no_lane.def", out)
    assert result.returncode == 1
    assert "error: no partition (ssa_lane)" in result.stdout
    assert not out.exists()


def test_fails_without_a_trunk(python, lefs, tmp_path):
    out = tmp_path / "no_trunk.png"
    result = draw(python, lefs, CASES / "top_picture_no_trunk.def", out)
    assert result.returncode == 1
    assert "error: no routed trunk net" in result.stdout
    assert not out.exists()


def test_fails_on_a_hidden_trunk(python, lefs, tmp_path):
    out = tmp_path / "hidden_trunk.png"
    result = draw(python, lefs, CASES / "top_picture_hidden_trunk.def", out)
    assert result.returncode == 1
    assert "shows nothing in the colour of trunk" in result.stdout
    assert not out.exists()


def test_fails_on_a_missing_lef(python, lefs, tmp_path):
    out = tmp_path / "no_lef.png"
    result = draw(python, [*lefs, tmp_path / "none.lef"], CASES / "top_picture_good.def", out)
    assert result.returncode == 1
    assert "error: missing file" in result.stdout
    assert not out.exists()
