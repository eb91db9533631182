"""Each own check fails on a bad input"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts" / "own"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=dict(os.environ))
    print(result.stdout)
    return result


def test_cell_mix_fails_on_slvt_and_hold_area():
    case = CASES / "own_cell_mix_slvt.def"
    result = run("cell_mix.py", "--level", "ssa_lane", "--def", case, "--floorplan-def", case)
    assert result.returncode == 1
    assert "FAIL  slvt_share: 2 of 5 cells" in result.stdout
    assert "FAIL  hold_buffer_area: 2 hold cells" in result.stdout


def test_cell_mix_fails_on_a_missing_def(tmp_path):
    result = run("cell_mix.py", "--level", "ssa_lane", "--def", tmp_path / "none.def", "--floorplan-def",
                 tmp_path / "none.def")
    assert result.returncode == 1
    assert "FAIL  run: cannot run: no DEF" in result.stdout


def test_clock_tree_fails_on_insertion_and_skew(tmp_path):
    result = run("clock_tree.py", "--level", "ssa_top", "--arrivals", CASES / "own_clock_tree_skew.tsv",
                 "--schedule", CASES / "own_clock_tree_schedule.rst", "--work-dir", tmp_path)
    assert result.returncode == 1
    assert "pass  clock_schedule: 1 groups" in result.stdout
    assert "pass  core_clk_insertion: 610.0 ps" in result.stdout
    assert "FAIL  core_clk_skew: 470.0 ps" in result.stdout
    assert "FAIL  offset Staging banks" in result.stdout
    assert "FAIL  rx_clk_insertion: 395.0 ps" in result.stdout
    assert "FAIL  tx_clk_skew: 80.0 ps" in result.stdout


def test_flat_timing_fails_on_unlisted_negative_slack():
    tables = CASES / "own_flat_timing"
    result = run("flat_timing.py", "--tables", tables, "--pending", tables / "pending")
    assert result.returncode == 1
    assert "FAIL  flat_func_ss_setup: worst -31.5 ps on core_clk" in result.stdout
    assert "pass  flat_func_ss_hold: worst -2.0 ps on tx_clk, total -2.0 ps, open as listed" in result.stdout
    assert "pass  flat_shift_ff_hold" in result.stdout
    assert "FAIL  flat_func_ff_removal: worst -61.8 ps on asynchronous" in result.stdout
    assert "FAIL  flat_shift_ss_hold_groups: worst over all path groups -40.0 ps, judged above 3.0 ps" in result.stdout
    assert "16 passed, 3 failed" in result.stdout


def test_xstate_fails_on_an_unreset_valid(tmp_path):
    result = run("xstate_sim.py", "--level", "ssa_lane", "--netlist", "--lane-netlist",
                 CASES / "own_xstate_bad_lane.v", "--work-dir", tmp_path)
    assert result.returncode == 1
    assert "FAIL  rxq_valid: netlist unknown in" in result.stdout
    assert "pass  txq_ready" in result.stdout


def test_scan_shift_fails_on_a_broken_chain(tmp_path):
    case = CASES / "own_scan_shift_chains.v"
    report = CASES / "own_scan_shift_chains.txt"
    good = run("scan_shift.py", "--level", "ssa_lane", "--netlist", case, "--chain-report", report,
               "--work-dir", tmp_path / "good")
    assert good.returncode == 0
    assert "4 passed, 0 failed" in good.stdout

    # hold the middle flop of the first chain out of shift, so that it captures D
    broken = tmp_path / "broken.v"
    text = case.read_text()
    edited = text.replace(".QN(a1), .SE(scan_en)", ".QN(a1), .SE(1'b0)")
    assert edited != text
    broken.write_text(edited)
    result = run("scan_shift.py", "--level", "ssa_lane", "--netlist", broken, "--chain-report", report,
                 "--work-dir", tmp_path / "broken")
    assert result.returncode == 1
    assert "pass  chain 0 order" in result.stdout
    assert "FAIL  chain 0 shift" in result.stdout
    assert "pass  chain 1 shift" in result.stdout


def test_lane_views_fail_on_a_shifted_setup_table(tmp_path):
    case = CASES / "own_lane_views"
    common = ["--port-tables", case, "--corners", "slow", "--work-dir", tmp_path / "work"]
    good = run("check_lane_views.py", "--views", case, *common)
    assert good.returncode == 0
    assert "4 passed, 0 failed" in good.stdout

    # lower the setup table of the data rising by 20 ps, so that the view is optimistic
    views = tmp_path / "views"
    views.mkdir()
    text = (case / "ssa_lane_slow.lib").read_text()
    edited = text.replace('values("290.8,294.8,305.9"', 'values("270.8,274.8,285.9"')
    assert edited != text
    (views / "ssa_lane_slow.lib").write_text(edited)
    result = run("check_lane_views.py", "--views", views, *common)
    assert result.returncode == 1
    assert ("FAIL  SS setup: 2 arcs, 1 outside 5 ps optimistic or 50 ps pessimistic; most optimistic 21.3 ps "
            "at phy_rx_data[0] rise") in result.stdout
    assert "pass  SS hold" in result.stdout


def test_lane_views_fail_on_a_missing_view(tmp_path):
    result = run("check_lane_views.py", "--views", tmp_path, "--port-tables", CASES / "own_lane_views",
                 "--corners", "slow", "--work-dir", tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  run: cannot run: no slow Liberty view" in result.stdout
