"""Reference model cases"""

import json
from pathlib import Path

import pytest

from ssa_reference import NUM_LANES, Decision, RuleViolation, run_case

CASES = sorted((Path(__file__).resolve().parent.parent / "tests" / "cases").glob("model_*.json"))


def held(pool):
    return [pool.held(lane) for lane in range(NUM_LANES)]


def decisions_of(results):
    return [[result.lane, result.initiator, result.open]
            for result in results if isinstance(result, Decision) and not result.drop]


def test_cases_exist():
    assert CASES, "no model cases in tests/cases"


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    expect = case["expect"]

    # run a bad input and expect its check to fail
    if "violation" in expect:
        with pytest.raises(RuleViolation) as failure:
            run_case(case)
        print(f"{path.stem}: {failure.value}")
        assert failure.value.rule == expect["violation"]
        return

    # run the case, stepping to each point that a pool count is checked at
    after = {int(index): value for index, value in expect.get("tx_held_after", {}).items()}
    after_rx = {int(index): value for index, value in expect.get("rx_held_after", {}).items()}
    steps = sorted(set(after) | set(after_rx))
    for step in steps:
        partial = dict(case, events=case["events"][:step + 1])
        adapter, _ = run_case(partial)
        if step in after:
            assert held(adapter.tx_pool) == after[step], f"transmit blocks after event {step}"
        if step in after_rx:
            assert held(adapter.rx_pool) == after_rx[step], f"receive blocks after event {step}"

    adapter, results = run_case(case)
    print(f"{path.stem}: {len(case['events'])} events, {len(adapter.sent)} frames sent")

    # compare the outcome
    if "decisions" in expect:
        assert decisions_of(results) == expect["decisions"]
    if "results" in expect:
        for index, (got, wanted) in enumerate(zip(results, expect["results"], strict=True)):
            if wanted != "any":
                assert got == wanted, f"event {index} {case['events'][index]}"
    if "sent" in expect:
        assert adapter.sent == expect["sent"]
    if "dropped" in expect:
        assert adapter.dropped == expect["dropped"]
    if "tx_held" in expect:
        assert held(adapter.tx_pool) == expect["tx_held"]
    if "rx_held" in expect:
        assert held(adapter.rx_pool) == expect["rx_held"]


def test_double_owned_block_fails():
    adapter, _ = run_case({"events": [["open", 0, 1], ["grant", 0]]})
    pool = adapter.rx_pool
    block = pool.free_list[0]
    pool.owner[block] = "stale frame"
    pool.free_list.remove(block)
    pool.free_list.appendleft(block)
    with pytest.raises(RuleViolation, match="block double owned"):
        pool.take(0, "new frame")
