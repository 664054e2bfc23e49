# ============================================================================
# test_model.py: directed checks of the reference model
# ============================================================================

import random

import pytest

from gen_cases import (REFUSED_WAIT_BOUND, grant_rate, longest_wait, pull_latencies, queue_order_errors,
                       simulate, waits_after_visible)
from sched_model import (ADDRESS_DROPPED, CORES, END_ENTRY, HANDLES, IDLE_ENTRY, PRIORITIES,
                         REGFILE_WORDS, Params, Scheduler, run_streams)
from workloads import (OVERLAP_CORES, OVERLAP_REFUSED, RUNS, Workload, backlog, event, latency,
                       newround, only_slice, pull_pattern, starve, stream, sustained, weight_address)

RECORDS = {}

REVISIONS = pytest.mark.parametrize("eco", [False, True], ids=["base", "eco"])


def record_of(build, eco=False):
    key = (build.__name__, eco)
    if key not in RECORDS:
        RECORDS[key] = simulate(build(16), record_slices=True, eco=eco)
    return RECORDS[key]


def run_with_counts(workload, number, queues):
    """Run a workload and keep the start-of-cycle counts of some queues of one slice."""
    model = Scheduler(16)
    slice_ = model.slices[number]
    counts = []
    slice_step = slice_.step

    def step(*arguments):
        counts.append([slice_.count[queue] for queue in queues])
        slice_step(*arguments)

    slice_.step = step
    record = run_streams(model, workload.streams, workload.pulls, workload.cycles, workload.config)
    return model, record, counts


def rounds_of(slice_, core, priority):
    return [cycle for cycle, round_core, round_priority in slice_.rounds
            if (round_core, round_priority) == (core, priority)]


def grants_of(record, core):
    return [(delivery[0] - 4, (delivery[4] // 4) % 16) for delivery in record.deliveries
            if delivery[1] == core]


def round_shares(slice_, record, counts, core, groups):
    """Grants per group in each completed round, and the groups still waiting at its end."""
    starts = rounds_of(slice_, core, 0)
    grants = grants_of(record, core)
    shares = []
    for begin, end in zip(starts, starts[1:]):
        share = {group: 0 for group in groups}
        for cycle, group in grants:
            if begin <= cycle < end:
                share[group] += 1
        waiting = {group for group, count in zip(groups, counts[end]) if count}
        shares.append((begin, share, waiting))
    return shares


# ============================================================================
# Parameters
# ============================================================================

@pytest.mark.parametrize("groups, counter_bits, group_bits", [(12, 16, 6), (16, 16, 6),
                                                               (20, 12, 7), (24, 10, 7)])
def test_derived_widths(groups, counter_bits, group_bits):
    params = Params(groups)
    assert params.counter_bits == counter_bits
    assert params.group_bits == group_bits
    assert params.words_per_pair == 4
    assert 8 * PRIORITIES * params.words_per_pair == REGFILE_WORDS


def test_groups_out_of_range():
    for groups in (11, 25):
        with pytest.raises(ValueError):
            Params(groups)


# ============================================================================
# Latency and pull accounting
# ============================================================================

@REVISIONS
def test_single_pull_latency_is_six(eco):
    model, record = record_of(latency, eco)
    window = latency(16).window
    latencies = [value for core in range(CORES) for value in pull_latencies(record, core, window)]
    assert len(latencies) == 48
    assert set(latencies) == {6}


def run_with_probe(workload, probe):
    """Run a workload, calling probe(model) before each cycle."""
    model = Scheduler(16)
    model_step = model.step

    def step(*arguments):
        probe(model)
        return model_step(*arguments)

    model.step = step
    return run_streams(model, workload.streams, workload.pulls, workload.cycles, workload.config)


def test_one_pull_core_leaves_an_emptied_slice():
    workload = latency(16)
    requests = []
    record = run_with_probe(workload, lambda model: requests.append(model.request[5]))
    start = workload.window[1]
    met = [delivery for delivery in record.deliveries if delivery[0] > start and delivery[1] in (4, 5)]
    assert [(delivery[1], delivery[3]) for delivery in met] == [(4, 0), (5, 1)]

    # core 5 meets core 4 on slice 0, repeats there only while its summary
    # shows the event, and then requests slice 1
    seen = [(cycle, request) for cycle, request in enumerate(requests) if cycle > start and request]
    slices = [request[0] for _, request in seen]
    assert slices[0] == 0 and not seen[0][1][1]
    assert slices == [0] * slices.count(0) + [1] * slices.count(1)
    assert all(request[1] for _, request in seen[1:slices.count(0)])
    assert not seen[slices.count(0)][1][1]
    assert slices.count(0) <= 3
    assert waits_after_visible(record) == [(5, 5)]


def test_repeat_meets_a_second_slice_at_the_same_priority():
    workload = latency(16)
    seen = []
    run_with_probe(workload, lambda model: seen.append(
        (model.request[15], [slice_.summary[15] for slice_ in model.slices])))

    # core 15 repeats to the first slice while a second shows the same priority
    met = set()
    for (request, summaries), (following, _) in zip(seen, seen[1:]):
        if request is None or request[1] or following != (request[0], True):
            continue
        level = summaries[request[0]]
        others = [number for number, shown in enumerate(summaries) if shown is not None and number != request[0]]
        if len(others) == 1 and summaries[others[0]] == level:
            met.add((request[0], others[0], level))
    assert met == {(first, second, level) for level in (1, 3)
                   for first in range(4) for second in range(4) if first != second}


def test_blocked_input_buffer_keeps_queue_order():
    model, record = record_of(stream)
    assert max(events[0] for events in record.slice_events) == HANDLES
    # X and Y are the only events of group G + 5 at priority 2
    queue = (16 + 5, 2)
    port0 = [(cycle, event) for cycle, event in record.accepted if event[0] == 0 and event[2:] == queue]
    port1 = [(cycle, event) for cycle, event in record.accepted if event[0] == 1 and event[2:] == queue]
    assert len(port0) == len(port1) == 1
    later_x, later_y = port0[-1], port1[-1]
    assert later_x[1][2:] == later_y[1][2:]
    assert later_x[0] < later_y[0]
    delivered = [delivery[2] for delivery in record.deliveries]
    assert delivered.index(later_x[1]) < delivered.index(later_y[1])


@REVISIONS
def test_one_array_drain_keeps_four_grants_per_cycle(eco):
    model, record = record_of(backlog, eco)
    workload = backlog(16)
    assert grant_rate(record, workload.second_window) >= 3990
    assert grant_rate(record, workload.window) >= 3980


@REVISIONS
def test_one_descriptor_per_pull(eco):
    model, record = record_of(latency, eco)
    for core in range(CORES):
        delivered = [delivery for delivery in record.deliveries if delivery[1] == core]
        assert len(delivered) == len(record.pulls[core])


@REVISIONS
@pytest.mark.parametrize("build", RUNS, ids=lambda build: build.__name__)
def test_descriptors_never_exceed_pulls(build, eco):
    model, record = record_of(build, eco)
    for core in range(CORES):
        delivered = [delivery[0] for delivery in record.deliveries if delivery[1] == core]
        assert len(delivered) <= len(record.pulls[core])
        for pulled, done in zip(record.pulls[core], delivered):
            assert pulled + 6 <= done


@REVISIONS
@pytest.mark.parametrize("build", RUNS, ids=lambda build: build.__name__)
def test_queue_order_is_acceptance_order(build, eco):
    model, record = record_of(build, eco)
    assert queue_order_errors(record) == []


@REVISIONS
@pytest.mark.parametrize("build", RUNS, ids=lambda build: build.__name__)
def test_every_handle_accounted(build, eco):
    model, record = record_of(build, eco)
    assert [model.handles_accounted(number) for number in range(4)] == [512] * 4


# ============================================================================
# Last event and starvation
# ============================================================================

def test_two_cores_meet_on_last_event():
    streams = [[event(3, 0)] + [IDLE_ENTRY] * 60 + [event(3, 0), END_ENTRY], [END_ENTRY]]
    pulls = pull_pattern(40, [(20, 0), (20, 1)])
    workload = Workload("last", streams, pulls, [], 120)
    model, record = simulate(workload)
    first = [delivery for delivery in record.deliveries if delivery[0] < 60]
    assert len(first) == 1
    assert len(record.deliveries) == 2
    assert {delivery[1] for delivery in record.deliveries} == {0, 1}


def test_pull_waits_for_an_allowed_group():
    streams = [[event(20, 0), event(21, 0)] + [IDLE_ENTRY] * 80 + [event(5, 0), END_ENTRY],
               [END_ENTRY]]
    config = only_slice(9, 0, 1 << 5)
    workload = Workload("masked", streams, pull_pattern(40, [(10, 9)]), config, 140)
    model, record = simulate(workload)
    assert [(delivery[1], delivery[2][:2]) for delivery in record.deliveries] == [(9, (0, 2))]
    assert record.deliveries[0][0] > 80


@REVISIONS
def test_one_pull_core_is_answered_under_contention(eco):
    model, record = record_of(starve, eco)
    latencies = pull_latencies(record, 5)
    assert len(latencies) == len(record.pulls[5]) == 6
    assert max(latencies) <= 8


def served_in_window(record, core, window):
    start, length = window
    return [delivery[0] for delivery in record.deliveries
            if delivery[1] == core and start <= delivery[0] < start + length]


def test_refused_core_starves_on_the_base_revision():
    workload = starve(16)
    model, record = record_of(starve)
    window = workload.second_window
    assert served_in_window(record, OVERLAP_REFUSED, window) == []
    assert longest_wait(record, OVERLAP_REFUSED, window) == window[1]
    for core in OVERLAP_CORES:
        if core != OVERLAP_REFUSED:
            assert len(served_in_window(record, core, window)) >= window[1] // 4


def test_refused_core_is_served_on_the_eco_revision():
    workload = starve(16)
    model, record = record_of(starve, eco=True)
    window = workload.second_window
    assert len(served_in_window(record, OVERLAP_REFUSED, window)) >= window[1] // 8
    assert longest_wait(record, OVERLAP_REFUSED, window) <= REFUSED_WAIT_BOUND


# pointer, record, cores with a pick, switch, then the winner and the new record
CROSS_PICKS = [(4, 9, (3, 5, 9), True, 9, 3),
               (4, 9, (3, 5), True, 5, 3),
               (4, 9, (3, 5, 9), False, 5, 9),
               (4, None, (3, 5, 9), True, 5, 9),
               (10, 3, (3, 15), True, 3, 15),
               (10, 15, (15,), True, 15, None),
               (0, 2, (0, 1, 2), True, 2, 0)]


@pytest.mark.parametrize("pointer, record, cores, eco, winner, refused", CROSS_PICKS)
def test_cross_pick_override(pointer, record, cores, eco, winner, refused):
    slice_ = Scheduler(16, eco=eco).slices[0]
    slice_.cross_pointer = pointer
    slice_.refused = record
    assert slice_.cross_pick(sum(1 << core for core in cores)) == (winner, refused)


def test_record_is_clear_after_reset():
    model = Scheduler(16, eco=True)
    assert [slice_.refused for slice_ in model.slices] == [None] * 4


# ============================================================================
# Credit rounds
# ============================================================================

def test_new_round_cancels_write_back():
    workload = newround(16)
    group_a, group_b = 1, 2
    model, record, counts = run_with_counts(workload, 0, [4 * group_a, 4 * group_b])
    slice_ = model.slices[0]
    starts = rounds_of(slice_, 0, 0)
    grants = grants_of(record, 0)
    sequences = [cycle for cycle, group in grants
                 if group == group_a and counts[cycle + 1][0] == 0 and cycle + 1 in starts]
    assert sequences, "the new-round sequence did not occur"

    # emptied group takes its whole weight next round
    cycle = sequences[0]
    shares = round_shares(slice_, record, counts, 0, [group_a, group_b])
    following = [share for begin, share, waiting in shares if begin == cycle + 1]
    assert following and following[0][group_a] == 4


def test_weight_share_over_rounds():
    workload = newround(16)
    groups = [4, 5, 6, 7]
    weights = dict(zip(groups, [1, 2, 3, 4]))
    model, record, counts = run_with_counts(workload, 0, [4 * group for group in groups])
    shares = round_shares(model.slices[0], record, counts, 1, groups)
    assert len(shares) >= 20
    full_rounds = 0
    for begin, share, waiting in shares:
        for group in groups:
            assert share[group] <= weights[group]
            if group in waiting:
                assert share[group] == weights[group], (begin, share, waiting)
        if waiting == set(groups):
            full_rounds += 1
            assert [share[group] for group in groups] == [1, 2, 3, 4]
    assert full_rounds >= 5


def test_deficit_contents_at_reset_do_not_matter():
    workload = newround(16)
    traces = []
    for seed in (None, 1, 2):
        model, record = simulate(workload, deficit_seed=seed)
        traces.append(record.deliveries)
    assert traces[0] == traces[1] == traces[2]


# ============================================================================
# Parameter range and dropped events
# ============================================================================

@pytest.mark.parametrize("groups", [12, 24])
def test_random_traffic_at_group_limits(groups):
    params = Params(groups)
    rng = random.Random(groups)
    streams = [[event(rng.randrange(params.total_groups), rng.randrange(4)) for _ in range(300)]
               + [END_ENTRY] for _ in range(2)]
    pulls = [rng.getrandbits(CORES) for _ in range(300)] + [(1 << CORES) - 1]
    model, record = simulate(Workload("limits", streams, pulls, [], 800), groups)
    assert len(record.deliveries) == 600
    assert queue_order_errors(record) == []


def test_bad_group_is_dropped():
    params = Params(12)
    bad = params.total_groups + 2
    streams = [[event(bad, 0), event(1, 0), event(bad, 1), END_ENTRY], [event(bad, 0), END_ENTRY]]
    workload = Workload("drop", streams, pull_pattern(30, [(0, 0)]), [], 60)
    model, record = simulate(workload, 12)
    assert model.read_register(ADDRESS_DROPPED) == 3
    assert [delivery[2][:2] for delivery in record.deliveries] == [(0, 1)]


def test_weight_write_of_zero_is_refused():
    model = Scheduler(16)
    assert not model.write_register(weight_address(3), 0)
    assert model.read_register(weight_address(3)) == 1
    assert model.write_register(weight_address(3), 7)
    assert model.read_register(weight_address(3)) == 7
