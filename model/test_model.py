# ---------------------------------------------------------------
# test_model.py  Tests of the schedule compiler and ring model
# ---------------------------------------------------------------

import random
from pathlib import Path

import pytest

import compile_cases
from ring_model import TRAFFIC_IDLE, TRAFFIC_QUARTER, predict
from schedule import (STOPS, SLOTS, CW, CCW, CONN, BE, BestEffort, Connection, ScheduleError,
                      check_schedule, compile_schedule, decode_requests, host_requests,
                      is_configuration_cell, lane_label)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.fixture(scope="module")
def full():
    connections, best = compile_cases.full_load()
    return compile_schedule("full", connections, best)


@pytest.fixture(scope="module")
def full_results(full):
    return predict(full)


def refused(connections, best=()):
    with pytest.raises(ScheduleError) as caught:
        compile_schedule("refused", connections, best)
    return caught.value.kinds()


# ---------------------------------------------------------------
# Full load
# ---------------------------------------------------------------

def test_full_load_rate(full_results):
    assert full_results.per_period == [14.0] * 7 + [13.0]
    assert full_results.per_period_best_effort == [2.0] * STOPS
    assert full_results.expected == [14] * 7 + [13]
    assert full_results.expected_best_effort == [2] * STOPS


def test_full_load_every_queue_moves(full, full_results):
    start, end = full_results.window
    for item in full.connections:
        times = full_results.deliveries.get((item.source, item.connection), [])
        assert any(start <= cycle < start + SLOTS for cycle in times)
        assert any(end - SLOTS <= cycle < end for cycle in times)
    for source in range(STOPS):
        loops = [loop for (stop, _), values in full_results.best_effort_loops.items() if stop == source
                 for loop in values]
        assert len(loops) >= 2 * full_results.cycles // SLOTS - 2


def test_full_load_occupancy(full_results):
    # 21 of 24 registers per ring, the configuration slot's own traffic included
    cw, ccw = full_results.occupancy
    assert cw >= 21.0 and ccw >= 21.0


def test_full_load_credit_loop(full_results):
    low, high = full_results.loop_range
    assert 29 <= low <= high <= 33


def test_full_load_no_fault(full_results):
    assert all(not any(flags.values()) for flags in full_results.faults)
    assert full_results.gateway_blocked == 0
    assert full_results.lane_busy == 0


def test_full_load_owners(full):
    for stop in range(STOPS):
        for direction in (CW, CCW):
            for index in range(SLOTS):
                entry = full.entry(stop, direction, index)
                home = index % 8 == 4 * stop % 8 and not is_configuration_cell(direction, stop, index)
                best_effort = direction == CW and index // 8 in (1, 5)
                assert entry.own == (home and not best_effort)


def test_configuration_slot_entries(full):
    for stop in range(STOPS):
        entry = full.entry(stop, CW, 3 * stop)
        assert (entry.own, entry.reach) == (0, 0)
    assert len(full.owned_indices(0, 0)) == 3


def test_full_load_reach(full):
    # a slot labelled L belongs to stop L, so its reach is the hops to stop L,
    # unless stop L leaves that index to best-effort traffic
    assert full.entry(3, CW, 13).reach == 1
    assert full.entry(2, CW, 5).reach == 5
    assert full.entry(2, CW, 0).reach == 7
    assert full.entry(1, CW, 5).reach == 7
    assert full.entry(7, CW, 61).reach == 0
    assert full.entry(5, CW, 55).reach == 2


def test_gateway_answers(full_results):
    assert len(full_results.answers) >= full_results.cycles // SLOTS - 1
    assert all(cycle % SLOTS == 22 for cycle, _ in full_results.answers)


def test_quarter_load():
    connections, best = compile_cases.full_load()
    results = predict(compile_schedule("quarter", connections, best), TRAFFIC_QUARTER)
    assert results.per_period == [3.5] * 7 + [3.25]
    assert results.per_period_best_effort == [0.5] * STOPS


def test_idle():
    connections, best = compile_cases.full_load()
    results = predict(compile_schedule("idle", connections, best), TRAFFIC_IDLE)
    assert results.per_period == [0.0] * STOPS


# ---------------------------------------------------------------
# Credit loop
# ---------------------------------------------------------------

@pytest.mark.parametrize("hops", range(1, 8))
@pytest.mark.parametrize("direction", (CW, CCW))
def test_single_flit_loop(hops, direction):
    source = 2
    destination = (source + hops) % STOPS if direction == CW else (source - hops) % STOPS
    item = Connection(source, 0, destination, direction, limit=1, fill=True)
    results = predict(compile_schedule("loop", [item]), host_reads=False)
    assert results.loop_range == (29, 29)


def test_burst_loop_and_probe():
    schedule, results, _ = compile_cases.compile_case("burst")
    low, high = results.loop_range
    assert 29 <= low and high <= 33
    assert high >= 32
    assert results.per_period[4] == 16.0
    assert set(results.delivery_intervals(5, 0)) == {32}
    assert len(schedule.owned_indices(5, 0)) == 58


# ---------------------------------------------------------------
# Best-effort traffic
# ---------------------------------------------------------------

def test_best_effort_ends_at_owned_slots():
    schedule, results, _ = compile_cases.compile_case("besteffort")
    assert results.owned_arrivals > 0
    assert all(not any(flags.values()) for flags in results.faults)
    assert results.gateway_blocked == 0
    assert results.lane_busy == 0
    assert results.lane_wait < 8


def test_best_effort_leaves_guaranteed_rate():
    connections, best = compile_cases.best_effort()
    schedule = compile_schedule("besteffort", connections, best)
    with_best_effort = predict(schedule)
    without = predict(schedule, best_effort=False)
    assert with_best_effort.best_effort_delivered > 0
    assert with_best_effort.per_period == without.per_period


def test_lane_labels_are_fixed():
    for direction in (CW, CCW):
        for stop in range(STOPS):
            for index in range(SLOTS):
                label = lane_label(direction, stop, index)
                after = (stop + 1) % STOPS if direction == CW else (stop - 1) % STOPS
                assert lane_label(direction, after, index + 3) == label


# ---------------------------------------------------------------
# Refused schedules
# ---------------------------------------------------------------

def test_refuse_nine_credits():
    kinds = refused([Connection(1, 0, 4, CW, limit=5, slots=4),
                     Connection(6, 0, 4, CCW, limit=4, slots=4)])
    assert "credits" in kinds


def test_refuse_best_effort_credits_into_full_stop():
    kinds = refused([Connection(1, 0, 4, CW, limit=8, slots=4)],
                    [BestEffort(2, 4, CW, limit=1)])
    assert "credits" in kinds


def test_refuse_limit_nine():
    assert "credits" in refused([Connection(1, 0, 4, CW, limit=9, slots=4)])


def test_refuse_lane_overload():
    kinds = refused([], [BestEffort(1, 4, CW, limit=3), BestEffort(2, 4, CW, limit=2)])
    assert kinds == {"lane"}


def test_refuse_two_owners():
    kinds = refused([Connection(1, 0, 4, CW, limit=2, indices=(8,)),
                     Connection(1, 1, 5, CW, limit=2, indices=(8,))])
    assert "claimed" in kinds


def test_refuse_occupied_owned_slot():
    kinds = refused([Connection(2, 0, 5, CW, limit=2, indices=(10,)),
                     Connection(3, 0, 4, CW, limit=2, indices=(13,))])
    assert "occupied" in kinds


def test_refuse_owned_configuration_slot():
    assert "configuration" in refused([Connection(0, 0, 2, CW, limit=2, indices=(0,))])


def test_refuse_path_through_configuration_slot():
    assert "configuration" in refused([Connection(7, 0, 1, CW, limit=2, indices=(61,))])


def test_refuse_reach_over_configuration_slot(full):
    tables = [[list(row) for row in stop] for stop in full.tables]
    entry = tables[6][CW][58]
    tables[6][CW][58] = type(entry)(entry.own, entry.conn, 3)
    edited = type(full)("edited", tables, full.connections, full.best_effort)
    kinds = {kind for kind, _ in check_schedule(edited)}
    assert "reach" in kinds


def test_refuse_reach_past_owned_slot(full):
    tables = [[list(row) for row in stop] for stop in full.tables]
    entry = tables[3][CW][13]
    tables[3][CW][13] = type(entry)(entry.own, entry.conn, 2)
    edited = type(full)("edited", tables, full.connections, full.best_effort)
    assert "reach" in {kind for kind, _ in check_schedule(edited)}


def test_refuse_too_many_slots():
    assert "slots" in refused([Connection(1, 0, 4, CW, limit=2, slots=64)])


def test_faults_case_needs_tolerance():
    connections, best = compile_cases.faults()
    with pytest.raises(ScheduleError):
        compile_schedule("faults", connections, best)


def test_faults_case_flags_one_stop():
    _, results, _ = compile_cases.compile_case("faults")
    flagged = [stop for stop, flags in enumerate(results.faults) if flags["schedule"]]
    assert flagged == [3]
    assert all(flags["credit"] == 0 for flags in results.faults)


@pytest.mark.parametrize("seed", range(12))
def test_legal_schedules_run_clean(seed):
    generator = random.Random(seed)
    connections = []
    best = []
    credits = [0] * STOPS
    for source in range(STOPS):
        for number in range(generator.randrange(4)):
            destination = generator.choice([stop for stop in range(STOPS) if stop != source])
            limit = generator.randrange(1, 5)
            if credits[destination] + limit <= 8:
                credits[destination] += limit
                connections.append(Connection(source, number, destination, generator.randrange(2),
                                              limit=limit, slots=generator.choice([2, 4, 8])))
        destination = (source + generator.randrange(1, STOPS)) % STOPS
        if credits[destination] < 8:
            credits[destination] += 1
            best.append(BestEffort(source, destination, generator.randrange(2), limit=1))

    schedule = compile_schedule("random", connections, best)
    results = predict(schedule, warm_periods=4, measured_periods=8)
    assert all(not any(flags.values()) for flags in results.faults)
    assert results.gateway_blocked == 0
    if results.loop_range:
        low, high = results.loop_range
        assert 29 <= low and high <= 33


# ---------------------------------------------------------------
# Host requests and case files
# ---------------------------------------------------------------

def test_host_requests_round_trip(full):
    requests = host_requests(full)
    tables, registers = decode_requests(requests)
    assert tables == full.tables
    for item in full.connections:
        data = registers[(item.source, CONN + item.connection)]
        assert data == 1 | item.direction << 1 | item.destination << 2 | item.limit << 8


def test_host_request_order(full):
    addresses = [payload >> 112 & 0xFF for _, payload in host_requests(full)]
    tables = [n for n, address in enumerate(addresses) if address < CONN]
    registers = [n for n, address in enumerate(addresses) if address >= CONN]
    assert max(tables) < min(registers)
    enables = [n for n, (_, payload) in enumerate(host_requests(full)) if payload >> 112 & 0xFF >= CONN and payload & 1]
    assert enables == list(range(len(addresses) - len(enables), len(addresses)))


def test_best_effort_registers():
    schedule, _, _ = compile_cases.compile_case("besteffort")
    _, registers = decode_requests(host_requests(schedule))
    assert registers[(0, BE + 3)] == 1 | CW << 1 | 1 << 8


def test_case_file_format():
    files = compile_cases.case_files("full")
    lines = files["host_writes.hex"].splitlines()
    assert lines[0].startswith("// generated by model/compile_cases.py")
    assert all(len(line) == 33 for line in lines[1:])
    assert lines[-1][0] == "F"
    words = files["connections.hex"].splitlines()[1:]
    assert words[-1] == "FFFF" and all(len(word) == 4 for word in words)
    assert int(words[0], 16) == 0 << 13 | 0 << 10 | 7 << 7 | CW << 6 | 3
    expected = files["expected.hex"].splitlines()[1:]
    assert expected == ["000E"] * 7 + ["000D"] + ["0002"] * 8 + ["FFFF"]


def test_generation_repeats(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    assert compile_cases.main(["--out", str(first)]) == 0
    assert compile_cases.main(["--out", str(second)]) == 0
    for path in first.rglob("*"):
        if path.is_file():
            assert path.read_bytes() == (second / path.relative_to(first)).read_bytes()


def test_check_finds_difference(tmp_path):
    assert compile_cases.main(["--out", str(tmp_path)]) == 0
    assert compile_cases.main(["--out", str(tmp_path), "--check"]) == 0
    (tmp_path / "full" / "expected.hex").write_text("0000\n")
    assert compile_cases.main(["--out", str(tmp_path), "--check"]) == 1


def test_committed_cases_are_current():
    assert compile_cases.main(["--out", str(CASES), "--check"]) == 0


def test_reconfig_retarget_is_legal():
    schedule, _, _ = compile_cases.compile_case("reconfig")
    moved = compile_cases.retargeted(schedule)
    assert moved.tables == schedule.tables
    assert moved.connection(1, 0).destination == 5
