# ============================================================================
# sched_model.py: cycle-accurate model of the scheduler
# ============================================================================

import random

# ============================================================================
# Fixed sizes
# ============================================================================

CORES              = 16
SLICES             = 4
PORTS              = 2
PRIORITIES         = 4
HANDLES            = 512
ARRAY_WORDS        = 256
WINDOW_SLOTS       = 3
LINK_BUFFER_DEPTH  = 4
LINK_BUFFER_LIMIT  = 3
WRITE_QUEUE_DEPTH  = 8
INPUT_BUFFER_DEPTH = 2
PULL_LIMIT         = 4
REGFILE_WORDS      = 128

ID_VALUE           = 0x53434844
DROPPED_LIMIT      = 0xFFFF

ADDRESS_ID         = 0x000
ADDRESS_PARAMS     = 0x004
ADDRESS_DROPPED    = 0x008
ADDRESS_MASK       = 0x100
ADDRESS_WEIGHT     = 0x200

ALL_CORES          = (1 << CORES) - 1


class Params:

    def __init__(self, groups=16):
        if not 12 <= groups <= 24:
            raise ValueError(f"GROUPS_PER_SLICE {groups} outside 12..24")
        self.groups = groups
        self.total_groups = 4 * groups
        self.group_bits = (4 * groups - 1).bit_length()
        self.queues = 4 * groups
        self.lanes = -(-groups // 4)
        self.counter_bits = min(16, 64 // self.lanes)
        self.words_per_pair = -(-groups // self.lanes)


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


def first_at_or_after(mask, start):
    upper = mask >> start << start
    return lowest_bit(upper if upper else mask)


def array_location(handle):
    return (handle >> 1) & 1, ((handle >> 2) << 1) | (handle & 1)


# handles of bank 0 and of bank 1 in the free set
BANK_HANDLES = [int("01" * (HANDLES // 2), 2), int("10" * (HANDLES // 2), 2)]


class StageEntry:
    __slots__ = ("core", "group", "priority", "cancelled", "deficit")

    def __init__(self, core, group, priority):
        self.core = core
        self.group = group
        self.priority = priority
        self.cancelled = False
        self.deficit = 0


# ============================================================================
# Slice
# ============================================================================

class Slice:

    def __init__(self, params, number, deficit_words=None, eco=False):
        groups = params.groups
        self.params = params
        self.number = number
        self.all_groups = (1 << groups) - 1
        self.counter_mask = (1 << params.counter_bits) - 1

        # configuration
        self.mask = [self.all_groups] * CORES
        self.weight = [1] * groups

        # queue state, q = 4 * group + priority
        self.count = [0] * params.queues
        self.tail = [0] * params.queues
        self.window = [[] for _ in range(params.queues)]
        self.nonempty = [0] * PRIORITIES
        self.ready = [0] * PRIORITIES
        self.need = 0
        self.refill = None
        self.events_held = 0

        # queue contents, to check the windows
        self.order = [[] for _ in range(params.queues)]

        # linked-list arrays
        self.array = [[0] * ARRAY_WORDS, [0] * ARRAY_WORDS]
        self.link_buffer = []

        # free set, one bit per handle; the reset offers handles 0 and 1
        self.candidate = [0, 1]
        self.free = ((1 << HANDLES) - 1) & ~0b11

        # credit state
        self.s_bit = [[0] * PRIORITIES for _ in range(CORES)]
        self.f_bit = [[0] * PRIORITIES for _ in range(CORES)]
        self.pointer = [[0] * PRIORITIES for _ in range(CORES)]
        self.cross_pointer = 0
        self.eco = eco
        self.refused = None
        self.stage1 = None
        self.stage2 = None
        if deficit_words is None:
            deficit_words = [[0] * REGFILE_WORDS, [0] * REGFILE_WORDS]
        self.deficit = [list(words) for words in deficit_words]

        # registered outputs
        self.grant = None
        self.summary = [None] * CORES
        self.offer = self.compute_offers()

        # run records
        self.rounds = []
        self.cycle = 0

    # ------------------------------------------------------------------------
    # Registered outputs from the next state
    # ------------------------------------------------------------------------

    def compute_offers(self):
        if len(self.link_buffer) >= LINK_BUFFER_LIMIT:
            return [None, None]
        return list(self.candidate)

    def compute_summary(self):
        summary = [None] * CORES
        nonempty = self.nonempty
        for core in range(CORES):
            mask = self.mask[core]
            for priority in range(PRIORITIES):
                if nonempty[priority] & mask:
                    summary[core] = priority
                    break
        return summary

    def update_queue_flags(self, queue):
        group, priority = queue >> 2, queue & 3
        bit = 1 << group
        count = self.count[queue]
        valid = len(self.window[queue])
        need = min(count, WINDOW_SLOTS) - valid
        in_flight = self.refill is not None and self.refill[0] == queue
        if count:
            self.nonempty[priority] |= bit
        else:
            self.nonempty[priority] &= ~bit
        if valid >= 2 or (valid == 1 and (need == 0 or in_flight)):
            self.ready[priority] |= bit
        else:
            self.ready[priority] &= ~bit
        if need > 0:
            self.need |= 1 << queue
        else:
            self.need &= ~(1 << queue)
        assert valid <= WINDOW_SLOTS and (valid > 0 or count == 0)
        assert self.order[queue][:valid] == self.window[queue]

    def cross_pick(self, picked):
        """Winner among the cores with a pick (a mask), and the first core refused after it."""
        winner = first_at_or_after(picked, self.cross_pointer)
        if self.eco and self.refused is not None and (picked >> self.refused) & 1:
            winner = self.refused
        others = picked & ~(1 << winner)
        refused = first_at_or_after(others, (winner + 1) % CORES) if others else None
        return winner, refused

    def deficit_address(self, core, group, priority):
        lanes = self.params.lanes
        word = ((core & 7) << 4) | (priority << 2) | (group // lanes)
        shift = self.params.counter_bits * (group % lanes)
        return core >> 3, word, shift

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self, request_valid, request_repeat, take, insert, release):
        groups = self.params.groups

        # refill read
        busy = [False, False]
        refill_issue = None
        in_flight = 1 << self.refill[0] if self.refill is not None else 0
        needy = self.need & ~in_flight
        if needy:
            queue = lowest_bit(needy)
            address = self.window[queue][-1]
            # A bypassed entry returns its data in the next cycle, as an array read does.
            for position, (link_address, link_data) in enumerate(self.link_buffer):
                if link_address == address:
                    del self.link_buffer[position]
                    refill_issue = (queue, link_data)
                    break
            else:
                array, row = array_location(address)
                busy[array] = True
                refill_issue = (queue, self.array[array][row])

        # link write
        if self.link_buffer:
            address, data = self.link_buffer[0]
            array, row = array_location(address)
            if not busy[array]:
                busy[array] = True
                self.array[array][row] = data
                del self.link_buffer[0]

        # effective requests
        effective = request_valid
        if self.grant is not None and (request_repeat >> self.grant[0]) & 1:
            effective &= ~(1 << self.grant[0])

        # in-flight pairs
        in_flight_groups = {}
        for entry in (self.stage1, self.stage2):
            if entry is not None:
                key = (entry.core, entry.priority)
                in_flight_groups[key] = in_flight_groups.get(key, 0) | (1 << entry.group)

        # per-core pickers
        picks = {}
        rounds = []
        nonempty, ready = self.nonempty, self.ready
        pending = effective
        while pending:
            core = lowest_bit(pending)
            pending &= pending - 1
            mask = self.mask[core]
            for priority in range(PRIORITIES):
                eligible = nonempty[priority] & mask
                if eligible:
                    break
            else:
                continue
            usable = eligible & ready[priority] & ~in_flight_groups.get((core, priority), 0)
            credit = self.s_bit[core][priority]
            start = self.pointer[core][priority]
            if usable & credit:
                picks[core] = (priority, first_at_or_after(usable & credit, start))
            elif eligible & credit:
                continue
            else:
                rounds.append((core, priority))
                if usable:
                    picks[core] = (priority, first_at_or_after(usable, start))

        # cross-core pick
        grant = None
        refused = None
        if picks:
            picked = 0
            for core in picks:
                picked |= 1 << core
            winner, refused = self.cross_pick(picked)
            priority, group = picks[winner]
            queue = 4 * group + priority
            assert self.count[queue] > 0 and self.window[queue]
            grant = (winner, self.window[queue][0], group, priority)

        summary = self.compute_summary()

        # queue updates
        touched = set()
        # Whether the window holds the whole queue is decided before the grant and refill.
        if insert is not None:
            insert_queue = 4 * insert[1] + insert[2]
            window_complete = self.count[insert_queue] == len(self.window[insert_queue])
        if grant is not None:
            queue = 4 * grant[2] + grant[3]
            self.window[queue].pop(0)
            self.order[queue].pop(0)
            self.count[queue] -= 1
            self.events_held -= 1
            touched.add(queue)
        if self.refill is not None:
            queue, data = self.refill
            self.window[queue].append(data)
            touched.add(queue)
        posted = None
        if insert is not None:
            handle, group, priority = insert
            queue = 4 * group + priority
            count = self.count[queue]
            if count < WINDOW_SLOTS and window_complete:
                self.window[queue].append(handle)
            else:
                posted = (self.tail[queue], handle)
            self.tail[queue] = handle
            self.count[queue] = count + 1
            self.order[queue].append(handle)
            self.events_held += 1
            touched.add(queue)
        if refill_issue is not None:
            touched.add(refill_issue[0])
        self.refill = refill_issue
        for queue in touched:
            self.update_queue_flags(queue)

        # free set: a new candidate after a take or with none, from the set at
        # the start of the cycle; a release joins the set at the end
        for bank in (0, 1):
            assert not take[bank] or self.offer[bank] is not None
            if take[bank] or self.candidate[bank] is None:
                choices = self.free & BANK_HANDLES[bank]
                handle = lowest_bit(choices) if choices else None
                self.candidate[bank] = handle
                if handle is not None:
                    self.free &= ~(1 << handle)
        if release is not None:
            assert not (self.free >> release) & 1 and release not in self.candidate
            self.free |= 1 << release

        # posted link buffer
        if posted is not None:
            self.link_buffer.append(posted)
        assert len(self.link_buffer) <= LINK_BUFFER_DEPTH

        # credit pipeline
        round_pairs = set(rounds)
        first_stage = self.stage1
        if first_stage is not None:
            file, word, shift = self.deficit_address(first_stage.core, first_stage.group,
                                                     first_stage.priority)
            first_stage.deficit = (self.deficit[file][word] >> shift) & self.counter_mask
            if (first_stage.core, first_stage.priority) in round_pairs:
                first_stage.cancelled = True
        second_stage = self.stage2
        if second_stage is not None:
            core, group, priority = second_stage.core, second_stage.group, second_stage.priority
            bit = 1 << group
            fresh = self.f_bit[core][priority] & bit
            value = ((self.weight[group] if fresh else second_stage.deficit) - 1) & self.counter_mask
            file, word, shift = self.deficit_address(core, group, priority)
            lane = self.counter_mask << shift
            self.deficit[file][word] = (self.deficit[file][word] & ~lane) | (value << shift)
            if not second_stage.cancelled and (core, priority) not in round_pairs:
                if value > 0:
                    self.s_bit[core][priority] |= bit
                else:
                    self.s_bit[core][priority] &= ~bit
                self.f_bit[core][priority] &= ~bit
        for core, priority in rounds:
            self.s_bit[core][priority] = self.all_groups
            self.f_bit[core][priority] = self.all_groups
            self.rounds.append((self.cycle, core, priority))
        self.stage2 = first_stage
        self.stage1 = None
        if grant is not None:
            core, handle, group, priority = grant
            self.stage1 = StageEntry(core, group, priority)
            self.pointer[core][priority] = (group + 1) % groups
            self.cross_pointer = (core + 1) % CORES

        # registered outputs
        self.grant = grant
        self.refused = refused
        self.summary = summary
        self.offer = self.compute_offers()
        self.cycle += 1

    def free_handles(self):
        return bin(self.free).count("1") + sum(1 for handle in self.candidate if handle is not None)


# ============================================================================
# Top
# ============================================================================

class Scheduler:

    def __init__(self, groups=16, deficit_seed=None, eco=False):
        self.params = Params(groups)
        self.slices = []
        for number in range(SLICES):
            words = None
            if deficit_seed is not None:
                generator = random.Random(deficit_seed * SLICES + number)
                words = [[generator.getrandbits(64) for _ in range(REGFILE_WORDS)] for _ in range(2)]
            self.slices.append(Slice(self.params, number, words, eco))
        self.cycle = 0
        self.dropped = 0

        # enqueue path
        self.input_buffer = []
        self.enqueue_ready = True
        self.event_number = [0, 0]
        self.write_queue = [[] for _ in range(SLICES)]
        self.write_stage = [None] * SLICES
        self.last_bank = [1] * SLICES
        self.insert = [None] * SLICES
        self.store = [[None] * HANDLES for _ in range(SLICES)]

        # return path
        self.read_stage = [None] * SLICES
        self.return_stage = [None] * SLICES
        self.release = [None] * SLICES
        self.port = [None] * CORES

        # steering
        self.pending = [0] * CORES
        self.outstanding = [0] * CORES
        self.pull_ready = ALL_CORES
        self.request = [None] * CORES
        self.rotation = 0

    # ------------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------------

    def write_register(self, address, data):
        params = self.params
        word = address & 0xFFC
        if ADDRESS_MASK <= word < ADDRESS_MASK + 4 * CORES * SLICES:
            index = (word - ADDRESS_MASK) // 4
            core, number = index // SLICES, index % SLICES
            self.slices[number].mask[core] = data & ((1 << params.groups) - 1)
            return True
        if ADDRESS_WEIGHT <= word < ADDRESS_WEIGHT + 4 * params.total_groups:
            group = (word - ADDRESS_WEIGHT) // 4
            weight = data & ((1 << params.counter_bits) - 1)
            if weight == 0:
                return False
            self.slices[group // params.groups].weight[group % params.groups] = weight
            return True
        return False

    def read_register(self, address):
        params = self.params
        word = address & 0xFFC
        if word == ADDRESS_ID:
            return ID_VALUE
        if word == ADDRESS_PARAMS:
            return (params.counter_bits << 8) | params.groups
        if word == ADDRESS_DROPPED:
            return self.dropped
        if ADDRESS_MASK <= word < ADDRESS_MASK + 4 * CORES * SLICES:
            index = (word - ADDRESS_MASK) // 4
            return self.slices[index % SLICES].mask[index // SLICES]
        if ADDRESS_WEIGHT <= word < ADDRESS_WEIGHT + 4 * params.total_groups:
            group = (word - ADDRESS_WEIGHT) // 4
            return self.slices[group // params.groups].weight[group % params.groups]
        return 0

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self, enqueue, pull_valid):
        """enqueue holds (group, priority) or None per port; pull_valid has bit c per core.

        Returns (accepted events, accepted pulls mask, deliveries), where a delivery is
        (core, event, slice, queue, handle) and an event is (port, index, group, priority).
        """
        params = self.params
        groups = params.groups

        # deliveries from the port registers
        deliveries = []
        for core in range(CORES):
            if self.port[core] is not None:
                deliveries.append((core,) + self.port[core])

        # enqueue handshake
        accepted = []
        if self.enqueue_ready:
            for number in range(PORTS):
                if enqueue[number] is not None:
                    group, priority = enqueue[number]
                    accepted.append((number, self.event_number[number], group, priority))
                    self.event_number[number] += 1

        # pull handshake
        pulls = pull_valid & self.pull_ready

        # dispatch of the input buffer head
        dispatched = None
        if self.input_buffer:
            head = self.input_buffer[0]
            places = [0] * SLICES
            for event in head:
                if event[2] < params.total_groups:
                    places[event[2] // groups] += 1
            if all(places[n] <= WRITE_QUEUE_DEPTH - len(self.write_queue[n]) for n in range(SLICES)):
                dispatched = head

        # descriptor writes from the write stages; a queue head moves into a
        # stage that is empty or written
        takes = []
        insert_next = [None] * SLICES
        for number, slice_ in enumerate(self.slices):
            take = [False, False]
            queue = self.write_queue[number]
            event = self.write_stage[number]
            if event is not None:
                read_bank = slice_.grant[1] & 1 if slice_.grant is not None else None
                banks = [bank for bank in (0, 1) if slice_.offer[bank] is not None and bank != read_bank]
                if banks:
                    bank = banks[0] if len(banks) == 1 else 1 - self.last_bank[number]
                    handle = slice_.offer[bank]
                    assert self.store[number][handle] is None
                    self.store[number][handle] = event
                    self.last_bank[number] = bank
                    take[bank] = True
                    insert_next[number] = (handle, event[2] % groups, event[3])
                    self.write_stage[number] = None
            if queue and self.write_stage[number] is None:
                self.write_stage[number] = queue.pop(0)
            takes.append(take)

        # return path
        read_next = [None] * SLICES
        release_next = [None] * SLICES
        port_next = [None] * CORES
        for number, slice_ in enumerate(self.slices):
            if slice_.grant is not None:
                core, handle, group, priority = slice_.grant
                event = self.store[number][handle]
                self.store[number][handle] = None
                queue_number = 4 * (number * groups + group) + priority
                read_next[number] = (core, event, number, queue_number, handle)
            if self.read_stage[number] is not None:
                release_next[number] = self.read_stage[number][4]
            if self.return_stage[number] is not None:
                core = self.return_stage[number][0]
                assert port_next[core] is None
                port_next[core] = self.return_stage[number][1:]

        # slice steps
        grants_seen = [slice_.grant for slice_ in self.slices]
        summaries = [slice_.summary for slice_ in self.slices]
        for number, slice_ in enumerate(self.slices):
            valid = 0
            repeat = 0
            for core in range(CORES):
                request = self.request[core]
                if request is not None and request[0] == number:
                    valid |= 1 << core
                    if request[1]:
                        repeat |= 1 << core
            slice_.step(valid, repeat, takes[number], self.insert[number], self.release[number])

        # steering
        granted = 0
        for grant in grants_seen:
            if grant is not None:
                granted |= 1 << grant[0]
        request_next = [None] * CORES
        for core in range(CORES):
            granted_now = (granted >> core) & 1
            presented = self.request[core] is not None
            remaining = self.pending[core] - granted_now - int(presented)
            best = None
            for number in range(SLICES):
                priority = summaries[number][core]
                if priority is not None and (best is None or priority < best):
                    best = priority
            if remaining >= 1 and best is not None:
                number = (core + self.rotation) % SLICES
                while summaries[number][core] != best:
                    number = (number + 1) % SLICES
                request_next[core] = (number, False)
            # A repeat also needs P' >= 0. After a dropped repeat P' is -1, and a second
            # repeat would be granted as a new pull.
            elif remaining >= 0 and presented and best is not None:
                number = self.request[core][0]
                if summaries[number][core] == best:
                    request_next[core] = (number, True)
            self.pending[core] += ((pulls >> core) & 1) - granted_now
            assert self.pending[core] >= 0
        if any(request is not None for request in self.request):
            self.rotation = (self.rotation + 1) % SLICES

        # pull counts and ready
        delivered = 0
        for delivery in deliveries:
            delivered |= 1 << delivery[0]
        pull_ready = 0
        for core in range(CORES):
            self.outstanding[core] += ((pulls >> core) & 1) - ((delivered >> core) & 1)
            assert self.outstanding[core] >= self.pending[core]
            if self.outstanding[core] < PULL_LIMIT:
                pull_ready |= 1 << core

        # enqueue buffers
        if dispatched is not None:
            self.input_buffer.pop(0)
            for event in dispatched:
                if event[2] < params.total_groups:
                    self.write_queue[event[2] // groups].append(event)
                else:
                    self.dropped = min(self.dropped + 1, DROPPED_LIMIT)
        if accepted:
            self.input_buffer.append(accepted)
        assert len(self.input_buffer) <= INPUT_BUFFER_DEPTH
        assert all(len(queue) <= WRITE_QUEUE_DEPTH for queue in self.write_queue)

        # registers
        self.enqueue_ready = len(self.input_buffer) <= 1
        self.insert = insert_next
        self.return_stage = self.read_stage
        self.read_stage = read_next
        self.release = release_next
        self.port = port_next
        self.request = request_next
        self.pull_ready = pull_ready
        self.cycle += 1
        return accepted, pulls, deliveries

    def handles_accounted(self, number):
        written = sum(1 for event in self.store[number] if event is not None)
        returning = int(self.read_stage[number] is not None) + int(self.release[number] is not None)
        return self.slices[number].free_handles() + written + returning


# ============================================================================
# Bench behaviour
# ============================================================================

IDLE_ENTRY = 0xFFFE
END_ENTRY  = 0xFFFF


class RunRecord:

    def __init__(self):
        self.accepted = []
        self.pulls = [[] for _ in range(CORES)]
        self.deliveries = []
        self.slice_events = []


def run_streams(model, streams, pull_words, cycles, config=(), record_slices=False):
    """Drive the model as the testbench drives the block and record what it sees."""
    group_mask = (1 << model.params.group_bits) - 1
    for address, data in config:
        model.write_register(address, data)
    record = RunRecord()
    position = [0] * PORTS
    for cycle in range(cycles):
        enqueue = []
        for number in range(PORTS):
            stream = streams[number]
            word = stream[position[number]] if position[number] < len(stream) else END_ENTRY
            if word in (IDLE_ENTRY, END_ENTRY):
                enqueue.append(None)
                if word == IDLE_ENTRY:
                    position[number] += 1
            else:
                enqueue.append(((word >> 8) & group_mask, word & 3))
        pull_valid = pull_words[min(cycle, len(pull_words) - 1)]
        accepted, pulls, deliveries = model.step(enqueue, pull_valid)
        for event in accepted:
            position[event[0]] += 1
            record.accepted.append((cycle, event))
        while pulls:
            core = lowest_bit(pulls)
            pulls &= pulls - 1
            record.pulls[core].append(cycle)
        for delivery in deliveries:
            record.deliveries.append((cycle,) + delivery)
        if record_slices:
            record.slice_events.append([slice_.events_held for slice_ in model.slices])
    return record
