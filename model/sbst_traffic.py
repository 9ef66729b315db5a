import random

import sbst_model as model

SLOT_CYCLES = 2 * model.FORWARD_POINTS
SOURCE_LEAD = 31
STALL_LIMIT = 50000


class Deadlock(Exception):
    pass


class BandBuffer:
    def __init__(self):
        self.clear()

    def clear(self):
        self.written = 0
        self.freed = -1

    def occupancy(self):
        return self.written - (self.freed + 1)

    def free(self, index):
        if index > self.freed:
            self.freed = min(index, self.written - 1)


class Source:
    """Offers beats up to a stop point, keeping the two bands within SOURCE_LEAD of each other."""

    def __init__(self, policy, seed):
        self.policy = policy
        self.random = random.Random(seed)
        self.turn = 0
        self.burst = 0
        self.pause = 0

    def choose(self, sent, target, base):
        relative = (sent[0] - base[0], sent[1] - base[1])
        allowed = [band for band in (0, 1)
                   if sent[band] < target[band] and relative[band] + 1 - relative[1 - band] <= SOURCE_LEAD]
        if not allowed:
            return None
        if self.policy == "alternate":
            band = self.turn if self.turn in allowed else allowed[0]
            self.turn = 1 - band
            return band
        if self.policy == "bursts31":
            if self.burst == 0 or self.turn not in allowed:
                self.turn = 1 - self.turn if (1 - self.turn) in allowed else allowed[0]
                self.burst = SOURCE_LEAD
            self.burst -= 1
            return self.turn
        if self.pause:
            self.pause -= 1
            return None
        if self.burst == 0 or self.turn not in allowed:
            self.turn = self.random.choice(allowed)
            self.burst = self.random.randint(1, 8)
            if self.random.random() < 0.1:
                self.pause = self.random.randint(0, 300)
                return None
        self.burst -= 1
        return self.turn


class TrafficRun:
    """Cycle model of the input buffers and the slot sequencer driving one core reset epoch."""

    def __init__(self, lower, upper, events, policy="alternate", seed=1, keep_pairs=False):
        self.core = model.Core(lower, upper, keep_pairs)
        self.lower_count, self.upper_count = len(lower), len(upper)
        self.events = list(events)
        self.source = Source(policy, seed)
        self.buffers = (BandBuffer(), BandBuffer())
        self.sent = [0, 0]
        self.slots = []
        self.peak_occupancy = 0
        self.stop_occupancy = []

    def target(self):
        if self.events:
            return (self.events[0].lower_sent, self.events[0].upper_sent)
        return (self.lower_count, self.upper_count)

    def run(self):
        core = self.core
        tready = False
        reads = {}
        cycle = 0
        idle_since = 0
        while True:
            if cycle % SLOT_CYCLES == 0:
                event = self.events[0] if self.events else None
                at_stop = event is not None and tuple(self.sent) == (event.lower_sent, event.upper_sent)
                ready = core.pair_ready(*self.sent)
                if at_stop and not ready:
                    if core.pair_count != event.pair_count:
                        raise Deadlock("stop point 0x%03x: %d pairs formed, %d expected"
                                       % (event.address, core.pair_count, event.pair_count))
                    self.stop_occupancy.append(tuple(b.occupancy() for b in self.buffers))
                    core.write(event.address, event.data)
                    if event.address == model.ADDRESS_CONTROL and event.data & 2:
                        core.set_record_base(*self.sent)
                        for buffer in self.buffers:
                            buffer.clear()
                    self.events.pop(0)
                    ready = core.pair_ready(*self.sent)
                if at_stop and core.pair_count > event.pair_count:
                    raise Deadlock("stop point 0x%03x passed with %d pairs" % (event.address, core.pair_count))
                reads = {}
                if ready:
                    n = core.record_pair
                    offsets = (core.config.offset_lower, core.config.offset_upper)
                    for band in (0, 1):
                        for i in range(model.FORWARD_POINTS):
                            reads[band * model.FORWARD_POINTS + i] = (band, model.HOP * n - offsets[band] + i,
                                                                      model.HOP * n)
                    core.process_pair()
                    idle_since = cycle
                self.slots.append(1 if ready else 0)
                if not self.events and tuple(self.sent) == (self.lower_count, self.upper_count) and not ready:
                    break

            # window reads free entries at or below the hop start
            position = cycle % SLOT_CYCLES
            if position in reads:
                band, index, limit = reads[position]
                if 0 <= index <= limit:
                    self.buffers[band].free(index)
                if position % model.FORWARD_POINTS == model.FORWARD_POINTS - 1:
                    self.buffers[band].free(limit)

            # source beat against the registered ready
            if tready:
                band = self.source.choose(self.sent, self.target(), (core.lower_base, core.upper_base))
                if band is not None:
                    self.sent[band] += 1
                    self.buffers[band].written += 1
                    idle_since = cycle
            occupancy = [b.occupancy() for b in self.buffers]
            self.peak_occupancy = max(self.peak_occupancy, *occupancy)
            if max(occupancy) > model.BUFFER_ENTRIES:
                raise Deadlock("buffer overflow at cycle %d" % cycle)
            tready = all(model.BUFFER_ENTRIES - o >= 2 for o in occupancy)
            cycle += 1
            if cycle - idle_since > STALL_LIMIT:
                raise Deadlock("no progress since cycle %d (sent %s, pairs %d)"
                               % (idle_since, self.sent, core.pair_count))
        self.cycles = cycle
        return core
