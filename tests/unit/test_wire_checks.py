# ============================================================================
# test_wire_checks.py : testbench replay and write-order checks on bad input
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb"))

from wire_checks import (MODERATION_TICK_NS, chain_ended, common_window,  # noqa: E402
                         delivered_problems, early_write_problems, fenced_write_problems,
                         interrupt_delay_problems, queue_sequences, replay_delay_problems,
                         replay_problems, replay_starts, write_order_problems, wrr_order,
                         wrr_problems, heavy_settled_from, heavy_turn_problems,
                         turn_runs)

from rnicmodel import host as hostmodel, transport  # noqa: E402
from rnicmodel.descriptors import WorkRequest  # noqa: E402
from rnicmodel.memory import HostMemory  # noqa: E402


def data_frame(source_queue, psn, generation=1):
    return transport.data_frame(0x02_00_00_00_00_01, 0x02_00_00_00_00_02, transport.ONLY,
                                generation, 0x100, source_queue, psn, 0, 0, 16, 0, bytes(16))


# ----------------------------------------------------------------------------
# Replays
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("psns,starts", [
    ([0, 1, 2, 3], []),
    ([0, 1, 2, 3, 1, 2, 3, 4], [1]),
    ([0, 1, 2, 1, 2, 1, 2, 1], [1, 1, 1]),
    ([0, 1, 1, 1], [1, 1]),
    ([0, 1, 2, 3, 4, 2, 5, 6], [2]),
])
def test_replay_starts(psns, starts):
    assert replay_starts(psns) == starts


def test_replay_problems_pass_on_the_expected_run():
    assert replay_problems([0, 1, 2, 3, 1, 2, 3, 4], starts=[1], copies={1: 2},
                           once=[0, 4]) == []


@pytest.mark.parametrize("psns", [
    [0, 1, 2, 3, 0, 1, 2, 3],           # replay from the message start
    [0, 1, 2, 3, 1, 2, 3, 1, 2, 3],     # two replays for one loss
    [0, 1, 2, 3, 4],                    # no replay
    [0, 2, 3, 1, 2, 3],                 # a PSN skipped
])
def test_replay_problems_fail_on_a_bad_run(psns):
    assert replay_problems(psns, starts=[1], copies={1: 2}, once=[0])


@pytest.mark.parametrize("copies,ok", [([1000.0, 104000.0], True), ([1000.0, 200000.0], True),
                                        ([1000.0, 90000.0], False), ([1000.0, 230000.0], False),
                                        ([1000.0], False), ([1.0, 2.0, 3.0], False)])
def test_replay_delay(copies, ok):
    assert (replay_delay_problems(copies, 102400.0, 110000.0) == []) == ok


def test_queue_sequences_split_by_port_and_queue():
    frames = {0: [data_frame(3, 0), data_frame(5, 0), data_frame(3, 1)],
              1: [data_frame(17, 0), b"\x00" * 64]}
    assert queue_sequences(frames) == {(0, 3): [0, 1], (0, 5): [0], (1, 17): [0]}


# ----------------------------------------------------------------------------
# Delivery and write order
# ----------------------------------------------------------------------------

def test_delivered_problems():
    stream = [(1, 0, b"a"), (1, 1, b"b")]
    assert delivered_problems(stream, list(stream), "q") == []
    assert delivered_problems(stream[:1], stream, "q")
    assert delivered_problems([(1, 0, b"a"), (1, 1, b"c")], stream, "q")
    assert delivered_problems(list(reversed(stream)), stream, "q")


MODEL_WRITES = [("status", 0x100, 1, 0), ("interrupt", 0x900, 7, 0),
                ("status", 0x200, 1, 1), ("status", 0x104, 1, 0)]


def test_write_order_passes_with_other_queues_interleaved():
    seen = [(0x200, 1), (0x100, 1), (0x900, 7), (0x104, 1)]
    assert write_order_problems(MODEL_WRITES, seen) == []


@pytest.mark.parametrize("seen", [
    [(0x200, 1), (0x900, 7), (0x100, 1), (0x104, 1)],   # interrupt before its entry
    [(0x200, 1), (0x100, 1), (0x104, 1), (0x900, 7)],   # interrupt late
    [(0x200, 1), (0x100, 1), (0x104, 1)],               # interrupt missing
    [(0x200, 1), (0x100, 1), (0x900, 7), (0x900, 7), (0x104, 1)],
])
def test_write_order_fails_on_a_bad_order(seen):
    assert write_order_problems(MODEL_WRITES, seen)


@pytest.mark.parametrize("delay_ticks,ok", [(4.5, True), (4.1, True), (5.0, True), (3.5, False),
                                            (2.5, False), (5.6, False)])
def test_interrupt_delay_window(delay_ticks, ok):
    writes = [(1000.0, 0x100, 1), (1000.0 + delay_ticks * MODERATION_TICK_NS, 0x900, 7)]
    assert (interrupt_delay_problems(writes, 0x100, 0x900, 5) == []) == ok


def test_interrupt_delay_needs_both_writes():
    assert interrupt_delay_problems([(0.0, 0x100, 1)], 0x100, 0x900, 5)
    assert interrupt_delay_problems([(0.0, 0x900, 1)], 0x100, 0x900, 5)


# ----------------------------------------------------------------------------
# Writes around a link down
# ----------------------------------------------------------------------------

# Queue 0 ended its chain before the link down at 5000 ns and starts again after it with
# the same interrupt address. Queue 1 was cut after its first entry.
CUT_OFF = {0x100: [1], 0x900: [7], 0x200: [1], 0x204: [1], 0x940: [8]}
AFTER = {0x300: [1], 0x900: [7], 0x400: [1], 0x940: [8]}
FENCED = [(1000.0, 0x100, 1), (1100.0, 0x900, 7), (2000.0, 0x200, 1),
          (9000.0, 0x300, 1), (9100.0, 0x900, 7), (9500.0, 0x400, 1), (9600.0, 0x940, 8)]


def test_fenced_writes_pass_on_the_expected_run():
    assert fenced_write_problems(FENCED, AFTER, CUT_OFF, 5000.0) == []


@pytest.mark.parametrize("seen", [
    FENCED[:1] + FENCED[2:4] + [(9050.0, 0x900, 7)] + FENCED[4:],  # interrupt twice after
    FENCED + [(9700.0, 0x204, 1)],                                  # cut work written after
    [(900.0, 0x200, 5)] + FENCED,                                   # not a prefix before
    FENCED[:-1],                                                    # interrupt missing after
    [(1000.0, 0x300, 1)] + FENCED[:3] + FENCED[4:],                 # new work before the down
])
def test_fenced_writes_fail_on_a_bad_run(seen):
    assert fenced_write_problems(seen, AFTER, CUT_OFF, 5000.0)


MODEL_ENTRIES = [("status", 0x100, 1, 0), ("status", 0x104, 1, 0), ("interrupt", 0x900, 7, 0),
                 ("status", 0x200, 1, 1)]


def test_chain_ended():
    seen = [(100.0, 0x100, 1), (200.0, 0x104, 1), (300.0, 0x200, 1)]
    assert chain_ended(MODEL_ENTRIES, seen, 0, 250.0)
    assert not chain_ended(MODEL_ENTRIES, seen, 0, 150.0)         # last entry after the down
    assert not chain_ended(MODEL_ENTRIES, seen[:1], 0, 250.0)     # last entry never written
    assert not chain_ended(MODEL_ENTRIES, seen, 1, 250.0)         # other queue after the down
    assert not chain_ended(MODEL_ENTRIES, seen, 2, 1000.0)        # no entry in the model
    assert chain_ended(MODEL_ENTRIES, seen, 1, 1000.0)


def test_early_writes():
    seen = [(100.0, 0x100, 1), (300.0, 0x200, 1)]
    assert early_write_problems(seen, {0x100, 0x200}, 50.0, "q") == []
    assert len(early_write_problems(seen, {0x100, 0x200}, 200.0, "q")) == 1
    assert early_write_problems(seen, {0x200}, 200.0, "q") == []


# ----------------------------------------------------------------------------
# Scenario steps for moderation
# ----------------------------------------------------------------------------

def test_scenario_timer_and_fence_steps():
    memory = HostMemory()
    scenario = hostmodel.Scenario("moderated", memory)
    tables, data = hostmodel.Arena(hostmodel.TABLE_BASE), hostmodel.Arena(hostmodel.DATA_BASE)
    address = data.take(100)
    memory.fill_pattern(address, 100, 1)
    requests = [WorkRequest(0x100, 1, [(address, 100)])] * 2
    scenario.context(0, moderation=3 | 9 << 16)
    scenario.start(0, hostmodel.chain_of(memory, tables, requests, per_table=2))
    scenario.run()
    scenario.interrupt_timers()
    counts = []
    adapter, results = hostmodel.run_scenario(scenario, 1, after_run=lambda a: counts.append(
        len(a.ports[0].frames)))
    assert results == ["started"] and counts == [2]
    assert [kind for kind, *rest in adapter.ports[0].host_writes] == ["status", "status",
                                                                     "interrupt"]

    scenario.steps[-1] = {"op": "fence"}
    adapter, results = hostmodel.run_scenario(scenario, 1)
    assert [kind for kind, *rest in adapter.ports[0].host_writes] == ["status", "status"]


# ----------------------------------------------------------------------------
# Weighted round-robin
# ----------------------------------------------------------------------------

WEIGHTS = {1: 3, 6: 1, 11: 2}


def test_wrr_order_turns_wrap_in_queue_order():
    assert wrr_order(6, WEIGHTS, 9) == [6, 11, 11, 1, 1, 1, 6, 11, 11]
    assert wrr_order(2, {2: 0, 5: 1}, 4) == [2, 5, 2, 5]


def test_common_window_runs_from_the_last_newcomer_to_the_first_to_end():
    grants = [1, 1, 6, 1, 11, 11, 1, 1, 1, 6, 11, 11, 6, 11]
    assert common_window(grants, [1, 6, 11]) == (4, 9)
    assert common_window([1, 1, 6], [1, 6, 11]) == (0, 0)


def test_wrr_problems_pass_on_the_expected_order():
    assert wrr_problems(wrr_order(11, WEIGHTS, 30), WEIGHTS, "port 0") == []
    assert wrr_problems([2, 2, 5, 2, 2, 5], {2: 2, 5: 1}, "port 0", first=2) == []


@pytest.mark.parametrize("grants,first", [
    ([1, 6, 11] * 8, None),                        # plain round-robin
    ([1, 1, 1, 11, 11, 6] * 4, None),              # turns out of queue order
    ([1, 1, 1, 1, 6, 11, 11] * 4, None),           # a turn one frame too long
    ([1, 1, 6, 11, 11, 1] * 4, None),              # a turn one frame too short
    ([6, 11, 11, 1, 1, 1] * 4, 1),                 # a window opened by the wrong queue
])
def test_wrr_problems_fail_on_a_bad_order(grants, first):
    assert wrr_problems(grants, WEIGHTS, "port 0", first=first)


def test_wrr_problems_fail_on_an_empty_window():
    assert wrr_problems([], WEIGHTS, "port 0")


HEAVY = {0: 17, 8: 1, 9: 255, 14: 3}


def test_turn_runs_group_grants():
    assert turn_runs([0, 0, 8, 9, 9, 9, 0]) == [(0, 2), (8, 1), (9, 3), (0, 1)]
    assert turn_runs([]) == []


def test_heavy_turns_pass_with_light_queues_exact():
    grants = ([0] * 8 + [8] + [9] * 9 + [14] * 3) * 4 + [0] * 5
    assert heavy_turn_problems(turn_runs(grants), HEAVY, "port 0") == []


@pytest.mark.parametrize("grants", [
    [0] * 8 + [8] + [9] * 8 + [14] * 2 + [0] * 8,
    [0] * 8 + [8, 8] + [9] * 8 + [14] * 3 + [0] * 8,
    [0] * 8 + [9] * 8 + [8] + [14] * 3 + [0] * 8,
    [0] * 8 + [8] + [9] * 8 + [0] * 8,
])
def test_heavy_turns_fail_on_a_short_light_turn_or_a_skipped_queue(grants):
    assert heavy_turn_problems(turn_runs(grants), HEAVY, "port 0")


def test_heavy_settled_from_skips_the_short_first_rounds():
    start = [0, 0, 8, 9, 9, 14, 14]
    grants = start * 2 + ([0] * 8 + [8] + [9] * 8 + [14] * 3) * 3
    assert heavy_settled_from(grants, HEAVY) == 14
    assert heavy_settled_from(start * 3, HEAVY) == 21
