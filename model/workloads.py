# ============================================================================
# workloads.py: stimulus builders for the testbench runs
# ============================================================================

import itertools
import random

from sched_model import (ADDRESS_MASK, ADDRESS_WEIGHT, ALL_CORES, CORES, END_ENTRY,
                         IDLE_ENTRY, SLICES, Params)

SEED = 20240611


class Workload:

    def __init__(self, name, streams, pulls, config, cycles, window=None, second_window=None):
        self.name = name
        self.streams = streams
        self.pulls = pulls
        self.config = config
        self.cycles = cycles
        self.window = window if window is not None else (0, cycles)
        self.second_window = second_window


def event(group, priority):
    return (group << 8) | priority


def idle(count):
    return [IDLE_ENTRY] * count


def mask_address(core, number):
    return ADDRESS_MASK + 4 * (SLICES * core + number)


def weight_address(group):
    return ADDRESS_WEIGHT + 4 * group


def only_slice(core, number, groups_allowed):
    return [(mask_address(core, other), groups_allowed if other == number else 0)
            for other in range(SLICES)]


def pull_pattern(cycles, pulls_at, hold=0):
    """One word per cycle from a list of (cycle, core) pulls; the last word is hold."""
    words = [0] * cycles + [hold]
    for cycle, core in pulls_at:
        words[cycle] |= 1 << core
    return words


def shuffled_groups(rng, total_groups, count):
    """Groups in shuffled blocks that each cover every group once."""
    groups = []
    while len(groups) < count:
        block = list(range(total_groups))
        rng.shuffle(block)
        groups.extend(block)
    return groups[:count]


# ============================================================================
# Measured runs
# ============================================================================

def sustained(groups=16):
    params = Params(groups)
    rng = random.Random(SEED + 1)
    events_per_port = 3000
    streams = []
    for _ in range(2):
        entries = [event(rng.randrange(params.total_groups), 0) for _ in range(events_per_port)]
        streams.append(entries + [END_ENTRY])
    return Workload("sustained", streams, [ALL_CORES], [], 3300, window=(800, 2000))


def one_array_fill(groups):
    """512 events per slice over its groups in turn, so that event k takes handle k.

    Groups g with g mod 4 below 2 then hold handles whose bit 1 is clear, all
    in linked-list array 0, and are put at priority 0 so that they drain
    first. The other groups wait at priority 1.
    """
    entries = []
    for index in range(512):
        for number in range(SLICES):
            group = index % groups
            entries.append(event(number * groups + group, 0 if group % 4 < 2 else 1))
    return entries[0::2], entries[1::2]


def backlog(groups=16):
    params = Params(groups)
    rng = random.Random(SEED + 2)

    # First phase: a drain whose refill reads and released handles all fall in
    # linked-list array 0, from a full slice and a fresh allocator.
    port0, port1 = one_array_fill(groups)
    array_drain = 1040
    array_end = array_drain + 700
    array_window = (array_drain + 12, 200)

    # Second phase: a backlog over every group, built while four cores pull
    total_events = 2048
    order = shuffled_groups(rng, params.total_groups, total_events)
    port0 += idle(array_end - len(port0)) + [event(group, 0) for group in order[0::2]]
    port1 += idle(array_end - len(port1)) + [event(group, 0) for group in order[1::2]]
    streams = [port0 + [END_ENTRY], port1 + [END_ENTRY]]

    drain_start = array_end + total_events // 2 + 60
    window_start = drain_start + 12
    build_pulls = [(cycle, core) for core in range(4)
                   for cycle in range(array_end + 4 * core + 2, drain_start, 16)]
    pulls = [0] * array_drain + [ALL_CORES] * (array_end - array_drain)
    pulls += pull_pattern(drain_start, build_pulls, hold=ALL_CORES)[array_end:]

    # With weight 1 every grant ends a group's credit, and cores then wait on
    # credited queues whose head windows are refilling; weight 4 keeps the
    # drain measuring the queues and arrays.
    config = [(weight_address(group), 4) for group in range(params.total_groups)]
    return Workload("backlog", streams, pulls, config, drain_start + 520,
                    window=(window_start, 400), second_window=array_window)


def latency(groups=16):
    streams = [[], []]
    for index in range(12 * SLICES):
        number = index % SLICES
        group = number * groups + (index // SLICES) % groups
        streams[index % 2].append(event(group, 0))
    pulls_at = [(60 + 12 * index, (5 * index) % CORES) for index in range(48)]
    window = (0, 60 + 12 * 48 + 20)

    # Second phase: cores 4 and 5 hold one pull each and meet on the only
    # event, in slice 0. Core 3 takes an earlier event there first, so that
    # core 4 wins. Core 5 must then leave slice 0 for an event in slice 1.
    start = window[1]
    streams[0] += idle(start - len(streams[0])) + [event(0, 0)] + idle(19) + [event(1, 0)]
    streams[1] += idle(start + 45 - len(streams[1])) + [event(groups + 2, 0)]
    pulls_at += [(start + 10, 3), (start + 30, 4), (start + 30, 5)]

    # Third phase: core 15 alone with one pull at a time, for each ordered
    # pair of slices at priorities 1 and 3. The first slice holds the only
    # event when the pull is steered, and the second shows an event at the
    # same priority in the cycle of the repeat. A strip's steering copy that
    # misreads a level there drops or keeps the repeat on its own, so its tie
    # rotation moves apart from the other copy's. The tie of all four slices
    # at the end then steers the two copies to different slices.
    step = start + 80
    for level in (1, 3):
        for first, second in itertools.permutations(range(SLICES), 2):
            streams[0] += idle(step - len(streams[0])) + [event(first * groups + 4, level)]
            streams[0] += idle(6) + [event(second * groups + 4, level)]
            pulls_at += [(step + 11, 15), (step + 21, 15)]
            step += 40
    streams[0] += idle(step - len(streams[0])) + [event(5, 3), event(2 * groups + 5, 3)]
    streams[1] += idle(step - len(streams[1])) + [event(groups + 5, 3), event(3 * groups + 5, 3)]
    pulls_at += [(step + 12 + 10 * index, 15) for index in range(SLICES)]

    streams = [stream + [END_ENTRY] for stream in streams]
    cycles = step + 60
    return Workload("latency", streams, pull_pattern(cycles, pulls_at), [], cycles, window=window)


# ============================================================================
# Directed runs
# ============================================================================

def concentrated(groups=16):
    events_per_port = 900
    streams = [[event(index % groups, 0) for index in range(events_per_port)] + [END_ENTRY],
               [event(groups + index % groups, 1) for index in range(events_per_port)] + [END_ENTRY]]
    return Workload("concentrated", streams, [ALL_CORES], [], 2100, window=(200, 600))


def stream(groups=16):
    drained, numbered = 0, 1
    drain_cores, stream_cores = (0, 3), (1, 2, 4)
    port0 = [event(numbered, 0) for _ in range(240)]
    port1 = [event(drained, 0) for _ in range(160)]
    config = []
    for core in drain_cores:
        config += only_slice(core, 0, 1 << drained)
    for core in stream_cores:
        config += only_slice(core, 0, 1 << numbered)

    # the numbered queue builds a backlog first, so that grants meet inserts
    pulls_at = [(cycle, core) for core in drain_cores for cycle in range(20, 600)]
    pulls_at += [(cycle, core) for core in stream_cores for cycle in range(120, 600)]

    # Second phase: slice 0 fills to all 512 handles, eight more events in its
    # write queue and one in its write stage, out of reach of the pulls still
    # held by cores 0 to 4.
    # Port 0 then sends P for slice 0, which blocks the input buffer, and X
    # for a queue of slice 1; port 1 offers Y for that queue while X waits.
    fill = [event(2 + index % (groups - 2), index % 4) for index in range(512 + 8 + 1 + 1)]
    port0 += idle(200) + fill + [event(groups + 5, 2)]
    port1 += idle(1150) + [event(groups + 5, 2)]
    drain = 1500
    pulls_at += [(cycle, core) for core in range(5, CORES) for cycle in range(drain, drain + 40)]
    pulls = pull_pattern(drain + 40, pulls_at, hold=sum(1 << core for core in range(5, CORES)))

    # Third phase: queue A of slice 1 gets 80 events and then one in every
    # cycle, queue B of the same slice one in about every other cycle, and
    # eight cores drain both. A stays near three events, so that its inserts
    # meet its grants, and the cores wait on B, so that a refused offer
    # anywhere in the run moves a delivery.
    start = drain + 620
    queue_a, queue_b = groups + 7, groups + 9
    rng = random.Random(SEED + 5)
    port0 += idle(start - len(port0)) + [event(queue_a, 0)] * 80
    port1 += idle(start + 80 - len(port1))
    for _ in range(300):
        port0.append(event(queue_a, 0))
        port1.append(event(queue_b, 0) if rng.random() < 0.5 else IDLE_ENTRY)
    drainers = sum(1 << core for core in (5, 6, 9, 10, 11, 12, 13, 14))
    pulls += [pulls[-1]] * (start - len(pulls)) + [0] * 80 + [drainers] * 300 + [drainers]
    cycles = start + 80 + 300 + 400
    streams = [port0 + [END_ENTRY], port1 + [END_ENTRY]]
    return Workload("stream", streams, pulls, config, cycles, window=(0, start))


# Cores of the starve run's second part, and the one that the base revision
# never grants there
OVERLAP_CORES   = (1, 4, 8, 11, 14)
OVERLAP_REFUSED = 8
OVERLAP_EVENTS  = 300


def starve(groups=16):
    all_groups = (1 << groups) - 1
    streams = [[event(index % groups, 0) for index in range(0, 300, 2)],
               [event(index % groups, 0) for index in range(1, 300, 2)]]
    config = []
    for core in (3, 5, 7):
        config += only_slice(core, 0, all_groups)
    pulls_at = [(cycle, core) for core in (3, 7) for cycle in range(0, 330)]
    pulls_at += [(cycle, 5) for cycle in range(60, 300, 40)]

    # Second part: five cores whose masks allow groups 0 to 3 of slices 2
    # and 3 hold four pulls each over a backlog at priority 0 in both slices.
    # Their fresh requests follow the steering rotation, and on the base
    # revision, in every cycle in which core 8 requests a slice, a core
    # between that slice's cross-core pointer and core 8 requests it too.
    start = 380
    shared_groups = 0b1111
    for core in OVERLAP_CORES:
        config += [(mask_address(core, number), shared_groups if number >= 2 else 0)
                   for number in range(SLICES)]
    backlog_events = [event(number * groups + index % 4, 0)
                      for index in range(OVERLAP_EVENTS) for number in (2, 3)]
    streams[0] += idle(start - len(streams[0])) + backlog_events[0::2]
    streams[1] += idle(start - len(streams[1])) + backlog_events[1::2]
    pull_start = start + OVERLAP_EVENTS + 10
    window = (pull_start + 40, 200)
    cycles = window[0] + window[1] + 100
    pulls_at += [(cycle, core) for core in OVERLAP_CORES for cycle in range(pull_start, cycles)]
    streams = [stream + [END_ENTRY] for stream in streams]
    return Workload("starve", streams, pull_pattern(cycles, pulls_at), config, cycles,
                    second_window=window)


def newround(groups=16):
    core_round, core_share = 0, 1
    group_a, group_b = 1, 2
    share_groups = {4: 1, 5: 2, 6: 3, 7: 4}
    config = only_slice(core_round, 0, (1 << group_a) | (1 << group_b))
    config += [(weight_address(group_a), 4), (weight_address(group_b), 4)]
    config += only_slice(core_share, 0, sum(1 << group for group in share_groups))
    config += [(weight_address(group), weight) for group, weight in share_groups.items()]

    # the new-round sequence on queues A and B
    port0 = [event(group_b, 0) for _ in range(12)]
    port1 = idle(60) + [event(group_a, 0)] + idle(40) + [event(group_a, 0) for _ in range(8)]
    pulls_at = [(cycle, core_round) for cycle in (20, 21, 22, 23, 80, 81)]
    pulls_at += [(cycle, core_round) for cycle in range(120, 150)]

    # weight share over rounds that drain to empty
    start = 200
    port0 += idle(start - len(port0))
    port1 += idle(start - len(port1))
    for burst in range(4):
        for group, weight in share_groups.items():
            count = 6 * weight if burst % 2 == 0 else 12
            for _ in range(count):
                port0.append(event(group, 0))
        port0 += idle(60)
    pulls_at += [(cycle, core_share) for cycle in range(start, start + 900)]

    # deficit drill of the other cores
    start += 940
    drill_streams, drill_pulls, drill_config = deficit_drill(groups, set(share_groups) | {group_a, group_b})
    port0 += idle(start - len(port0)) + drill_streams[0]
    port1 += idle(start - len(port1)) + drill_streams[1]
    config += drill_config
    cycles = start + len(drill_pulls)
    pulls = pull_pattern(start, pulls_at)[:start] + drill_pulls
    streams = [port0 + [END_ENTRY], port1 + [END_ENTRY]]
    return Workload("newround", streams, pulls, config, cycles)


# Cores of each slice in the deficit drill, the first of each alone on group 5
DRILL_CORES = {0: (6, 4, 12), 1: (9, 5, 13), 2: (8, 2, 10, 14), 3: (15, 3, 7, 11)}


def deficit_drill(groups, weighted):
    """Cores 2 to 15 drain the groups of their slice at priorities 2 and 3.

    The groups of slices 1 to 3 get weights of one bit from 4 to 15 plus
    two, four bits to a slice and each bit in every counter lane, and the
    free groups of slice 0 bits 2 and 3. A counter bit lost on its way
    through a register file then ends a core's credit for the group after
    two grants. One priority-2 queue per slice is deeper than the others,
    so that the rounds end on one queue that several cores drain, and the
    first core of each slice drains group 5 at priority 3 alone.
    """
    params = Params(groups)
    config = []
    for number, cores in DRILL_CORES.items():
        for core in cores:
            allowed = (1 << groups) - 1
            if core != cores[0]:
                allowed &= ~(1 << 5)
            config += only_slice(core, number, allowed)
    for number in range(SLICES):
        for group in range(groups):
            if number == 0 and group in weighted:
                continue
            rank = group // params.lanes
            bit = 2 + rank % 2 if number == 0 else 4 * number + rank % 4
            config.append((weight_address(number * groups + group), (1 << bit) + 2))

    last_group = {0: 1, 1: 7, 2: 7, 3: 7}
    entries = []
    for _ in range(13):
        for group in range(groups):
            for number in range(SLICES):
                entries.append(event(number * groups + group, 2))
    for _ in range(12):
        for number in range(SLICES):
            entries.append(event(number * groups + last_group[number], 2))
            entries.append(event(number * groups + 5, 3))
    fill = len(entries) // 2 + 10
    drainers = sum(1 << core for cores in DRILL_CORES.values() for core in cores)
    pulls = [0] * fill + [drainers] * 300 + [0] * 40
    return [entries[0::2], entries[1::2]], pulls, config


def mixed(groups=16):
    params = Params(groups)
    rng = random.Random(SEED + 3)

    # masks: random, but every group of every slice reaches some core
    masks = [[rng.getrandbits(groups) for _ in range(SLICES)] for _ in range(CORES)]
    for number in range(SLICES):
        for group in range(groups):
            masks[rng.randrange(CORES)][number] |= 1 << group
    config = [(mask_address(core, number), masks[core][number])
              for core in range(CORES) for number in range(SLICES)]
    for group in range(params.total_groups):
        config.append((weight_address(group), rng.randint(1, 6)))

    # Three rounds, each building deep queues, draining under traffic and
    # then draining: at every priority with every core, at every priority
    # with four cores, and mostly at priority 3.
    build, busy, drain = 600, 500, 300
    streams = [[], []]
    pulls = []
    for round_number in range(3):
        pullers = ALL_CORES if round_number != 1 else sum(1 << core for core in rng.sample(range(CORES), 4))
        for entries in streams:
            for cycle in range(build + busy):
                rate = 0.9 if cycle < build else 0.3
                if rng.random() < rate:
                    priority = 3 if round_number == 2 and rng.random() < 0.7 else rng.randrange(4)
                    entries.append(event(rng.randrange(params.total_groups), priority))
                else:
                    entries.append(IDLE_ENTRY)
            entries.extend([IDLE_ENTRY] * drain)
        for cycle in range(build + busy + drain):
            if cycle < build:
                sparse = rng.getrandbits(CORES) & rng.getrandbits(CORES) & rng.getrandbits(CORES)
                pulls.append(sparse & rng.getrandbits(CORES) & pullers)
            elif cycle < build + busy:
                pulls.append((rng.getrandbits(CORES) | rng.getrandbits(CORES)) & pullers)
            else:
                pulls.append(ALL_CORES)
    for entries in streams:
        entries.append(END_ENTRY)
    return Workload("mixed", streams, pulls, config, 3 * (build + busy + drain))


RUNS = [sustained, backlog, latency, concentrated, stream, starve, newround, mixed]
