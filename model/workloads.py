# ============================================================================
# workloads.py: stimulus builders for the testbench runs
# ============================================================================

import random

from sched_model import (ADDRESS_MASK, ADDRESS_WEIGHT, ALL_CORES, CORES, END_ENTRY,
                         IDLE_ENTRY, SLICES, Params)

SEED = 20240611


class Workload:

    def __init__(self, name, streams, pulls, config, cycles, window=None):
        self.name = name
        self.streams = streams
        self.pulls = pulls
        self.config = config
        self.cycles = cycles
        self.window = window if window is not None else (0, cycles)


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


def backlog(groups=16):
    params = Params(groups)
    rng = random.Random(SEED + 2)
    total_events = 2048
    order = shuffled_groups(rng, params.total_groups, total_events)
    streams = [[event(group, 0) for group in order[0::2]] + [END_ENTRY],
               [event(group, 0) for group in order[1::2]] + [END_ENTRY]]

    drain_start = total_events // 2 + 60
    window_start = drain_start + 12
    build_pulls = [(cycle, core) for core in range(4)
                   for cycle in range(4 * core + 2, drain_start, 16)]
    pulls = pull_pattern(drain_start, build_pulls, hold=ALL_CORES)

    # With weight 1 every grant ends a group's credit, and cores then wait on
    # credited queues whose head windows are refilling; weight 4 keeps the
    # drain measuring the queues and arrays.
    config = [(weight_address(group), 4) for group in range(params.total_groups)]
    return Workload("backlog", streams, pulls, config, drain_start + 520, window=(window_start, 400))


def latency(groups=16):
    params = Params(groups)
    streams = [[], []]
    for index in range(12 * SLICES):
        number = index % SLICES
        group = number * groups + (index // SLICES) % groups
        streams[index % 2].append(event(group, 0))
    streams = [stream + [END_ENTRY] for stream in streams]
    pulls_at = [(60 + 12 * index, (5 * index) % CORES) for index in range(32)]
    cycles = 60 + 12 * 32 + 20
    return Workload("latency", streams, pull_pattern(cycles, pulls_at), [], cycles)


# ============================================================================
# Directed runs
# ============================================================================

def concentrated(groups=16):
    events_per_port = 900
    streams = [[event(index % groups, 0) for index in range(events_per_port)] + [END_ENTRY],
               [event(groups + index % groups, 1) for index in range(events_per_port)] + [END_ENTRY]]
    return Workload("concentrated", streams, [ALL_CORES], [], 1000, window=(200, 600))


def stream(groups=16):
    drained, numbered = 0, 1
    drain_cores, stream_cores = (0, 3), (1, 2, 4)
    streams = [[event(numbered, 0) for _ in range(240)] + [END_ENTRY],
               [event(drained, 0) for _ in range(160)] + [END_ENTRY]]
    config = []
    for core in drain_cores:
        config += only_slice(core, 0, 1 << drained)
    for core in stream_cores:
        config += only_slice(core, 0, 1 << numbered)

    # the numbered queue builds a backlog first, so that grants meet inserts
    pulls_at = [(cycle, core) for core in drain_cores for cycle in range(20, 600)]
    pulls_at += [(cycle, core) for core in stream_cores for cycle in range(120, 600)]
    return Workload("stream", streams, pull_pattern(600, pulls_at), config, 640)


def starve(groups=16):
    all_groups = (1 << groups) - 1
    streams = [[event(index % groups, 0) for index in range(0, 300, 2)] + [END_ENTRY],
               [event(index % groups, 0) for index in range(1, 300, 2)] + [END_ENTRY]]
    config = []
    for core in (3, 5, 7):
        config += only_slice(core, 0, all_groups)
    pulls_at = [(cycle, core) for core in (3, 7) for cycle in range(0, 330)]
    pulls_at += [(cycle, 5) for cycle in range(60, 300, 40)]
    return Workload("starve", streams, pull_pattern(330, pulls_at), config, 360)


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
    cycles = start + 940
    streams = [port0 + [END_ENTRY], port1 + [END_ENTRY]]
    return Workload("newround", streams, pull_pattern(cycles, pulls_at), config, cycles)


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
