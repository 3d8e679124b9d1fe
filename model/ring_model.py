# ---------------------------------------------------------------
# ring_model.py  Cycle model of both rings and every stop
# ---------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

from schedule import (STOPS, SLOTS, HOP_CYCLES, CONNECTIONS, MAX_CREDITS, CW, CCW,
                      DIRECTIONS, hops_between, lane_label)

# ---------------------------------------------------------------
# Flit types and traffic
# ---------------------------------------------------------------

GUARANTEED    = 0
BEST_EFFORT   = 1
REQUEST       = 2
ANSWER        = 3

RING_LENGTH   = STOPS * HOP_CYCLES
BUFFER_DEPTH  = 8
QUEUE_DEPTH   = 4
QUARTER_BEST_EFFORT_INTERVAL = 128
GATEWAY_SEND  = 62
GATEWAY_TAKE  = 22
GATEWAY_STOP  = STOPS - 1

TRAFFIC_FULL    = "full"
TRAFFIC_QUARTER = "quarter"
TRAFFIC_IDLE    = "idle"


@dataclass
class Flit:
    kind: int
    destination: int
    source: int
    conn: int = 0
    direction: int = CW
    injected: int = 0
    owned_arrival: bool = False
    write: bool = False


@dataclass
class Slot:
    flit: Flit = None
    credits: int = 0
    lane: tuple = None


@dataclass
class BufferEntry:
    flit: Flit
    direction: int
    written: int
    read: int = None


@dataclass
class StopState:
    counters: dict = field(default_factory=dict)
    lane_counters: dict = field(default_factory=dict)
    arrived: list = field(default_factory=list)
    staged: list = field(default_factory=lambda: [None, None])
    offered: dict = field(default_factory=dict)
    occurrences: dict = field(default_factory=dict)
    best_effort_order: list = field(default_factory=list)
    best_effort_next: int = 0
    best_effort_offered: int = 0
    buffer: list = field(default_factory=list)
    credit_returns: list = field(default_factory=lambda: [[], []])
    lane_pending: list = field(default_factory=lambda: [[], []])
    lane_turn: list = field(default_factory=lambda: [0, 0])
    in_flight: dict = field(default_factory=dict)
    faults: dict = field(default_factory=lambda: {"schedule": 0, "credit": 0})


@dataclass
class Results:
    cycles: int
    window: tuple
    received: list
    per_period: list
    per_period_best_effort: list
    occupancy: tuple
    loops: dict
    best_effort_loops: dict
    injections: dict
    deliveries: dict
    faults: list
    owned_arrivals: int
    best_effort_delivered: int
    lane_wait: int
    lane_busy: int
    gateway_blocked: int
    answers: list

    @property
    def expected(self):
        return [int(value + 0.5) for value in self.per_period]

    @property
    def expected_best_effort(self):
        return [int(value + 0.5) for value in self.per_period_best_effort]

    @property
    def loop_range(self):
        values = [loop for loops in self.loops.values() for loop in loops]
        if not values:
            return None
        return min(values), max(values)

    def delivery_intervals(self, source, number):
        times = [cycle for cycle in self.deliveries.get((source, number), [])
                 if self.window[0] <= cycle < self.window[1]]
        return [later - earlier for earlier, later in zip(times, times[1:])]


# ---------------------------------------------------------------
# Ring model
# ---------------------------------------------------------------

class RingModel:

    def __init__(self, schedule, traffic=TRAFFIC_FULL, best_effort=True, host_reads=True):
        self.schedule = schedule
        self.traffic = traffic
        self.send_best_effort = best_effort and traffic != TRAFFIC_IDLE
        self.host_reads = host_reads
        self.cycle = 0
        self.ring = [deque(Slot() for _ in range(RING_LENGTH)) for _ in DIRECTIONS]
        self.stops = [StopState() for _ in range(STOPS)]
        self.connections = {(item.source, item.connection): item for item in schedule.connections}
        self.best_effort = {(item.source, item.destination): item for item in schedule.best_effort}

        for item in schedule.connections:
            state = self.stops[item.source]
            state.counters[item.connection] = item.limit
            state.offered[item.connection] = QUEUE_DEPTH if traffic == TRAFFIC_FULL else 0
            state.occurrences[item.connection] = 0
            state.in_flight[("g", item.connection)] = deque()
        for item in schedule.best_effort:
            state = self.stops[item.source]
            state.lane_counters[item.destination] = item.limit
            state.best_effort_order.append(item.destination)
            state.in_flight[("b", item.destination)] = deque()

        self.loops = {}
        self.best_effort_loops = {}
        self.injections = {}
        self.deliveries = {}
        self.received = [[] for _ in range(STOPS)]
        self.received_best_effort = [[] for _ in range(STOPS)]
        self.occupied = [0 for _ in DIRECTIONS]
        self.occupancy_samples = 0
        self.measure_from = 0
        for state in self.stops:
            state.best_effort_offered = QUEUE_DEPTH if traffic == TRAFFIC_FULL else 0
        self.fault_log = []
        self.owned_arrivals = 0
        self.best_effort_delivered = 0
        self.lane_wait = 0
        self.lane_busy = 0
        self.gateway_blocked = 0
        self.gateway_target = 0
        self.answers = []

    @staticmethod
    def input_position(direction, stop):
        if direction == CW:
            return HOP_CYCLES * stop
        return HOP_CYCLES * ((-stop) % STOPS)

    # -----------------------------------------------------------
    # Traffic sources
    # -----------------------------------------------------------

    def has_flit(self, stop, number):
        return self.stops[stop].offered[number] > 0

    def best_effort_head(self, stop):
        state = self.stops[stop]
        if not self.send_best_effort or not state.best_effort_order or state.best_effort_offered == 0:
            return None
        return state.best_effort_order[state.best_effort_next % len(state.best_effort_order)]

    def offer(self, stop, number):
        state = self.stops[stop]
        if self.traffic == TRAFFIC_FULL:
            state.offered[number] = QUEUE_DEPTH
        elif self.traffic == TRAFFIC_QUARTER:
            if state.occurrences[number] % 4 == 0:
                state.offered[number] = min(QUEUE_DEPTH, state.offered[number] + 1)
            state.occurrences[number] += 1

    # -----------------------------------------------------------
    # Staging register, one index ahead
    # -----------------------------------------------------------

    def select(self, stop, direction, index):
        state = self.stops[stop]
        entry = self.schedule.entry(stop, direction, index)

        if entry.own:
            item = self.connections.get((stop, entry.conn))
            if item is not None and item.direction == direction:
                self.offer(stop, entry.conn)
                if self.has_flit(stop, entry.conn) and state.counters[entry.conn] > 0:
                    return ("g", entry.conn)

        destination = self.best_effort_head(stop)
        if destination is not None:
            item = self.best_effort[(stop, destination)]
            hops = hops_between(stop, destination, direction)
            if item.direction == direction and state.lane_counters[destination] > 0 and 1 <= hops <= entry.reach:
                return ("b", destination)
        return None

    # -----------------------------------------------------------
    # One stop, one direction, one cycle
    # -----------------------------------------------------------

    def handle(self, stop, direction, index, ejected):
        state = self.stops[stop]
        slot = self.ring[direction][self.input_position(direction, stop)]
        entry = self.schedule.entry(stop, direction, index)

        # credit bits addressed here
        mask = ((1 << CONNECTIONS) - 1) << (CONNECTIONS * stop)
        if slot.credits & mask:
            for number in range(CONNECTIONS):
                bit = 1 << (CONNECTIONS * stop + number)
                if slot.credits & bit:
                    state.arrived.append(("g", number))
            slot.credits &= ~mask

        # best-effort lane removal
        if slot.lane is not None and slot.lane[0] == stop:
            state.arrived.append(("b", slot.lane[1]))
            slot.lane = None

        # eject and configuration
        flit = slot.flit
        emptied = False
        if flit is not None and flit.destination == stop:
            if flit.kind in (GUARANTEED, BEST_EFFORT):
                flit.owned_arrival = bool(entry.own)
                ejected.append((direction, flit))
                slot.flit = None
                emptied = True
            elif flit.kind == REQUEST and flit.write:
                slot.flit = None
            elif flit.kind == REQUEST:
                slot.flit = Flit(ANSWER, 0, stop, direction=direction, injected=self.cycle)

        # schedule fault
        if entry.own and slot.flit is not None:
            state.faults["schedule"] += 1
            self.fault_log.append((self.cycle, stop, direction, index, "schedule"))

        # inject the staged candidate
        candidate = state.staged[direction]
        if slot.flit is None and candidate is not None:
            kind, key = candidate
            if kind == "g":
                item = self.connections[(stop, key)]
                state.counters[key] -= 1
                state.offered[key] -= 1
                slot.flit = Flit(GUARANTEED, item.destination, stop, key, direction, self.cycle)
                self.injections.setdefault((stop, key), []).append(self.cycle)
                if emptied and flit.kind == BEST_EFFORT:
                    self.owned_arrivals += 1
            else:
                state.lane_counters[key] -= 1
                state.best_effort_next += 1
                if self.traffic == TRAFFIC_QUARTER:
                    state.best_effort_offered -= 1
                slot.flit = Flit(BEST_EFFORT, key, stop, 0, direction, self.cycle)
            state.in_flight[candidate].append(self.cycle)

        # guaranteed credits, which never wait
        returns = state.credit_returns[direction]
        while returns and returns[0][0] <= self.cycle:
            _, bit = returns.pop(0)
            if slot.credits & bit:
                raise AssertionError(f"credit bit {bit:#x} already set at stop {stop}")
            slot.credits |= bit

        # best-effort lane insertion, targets round-robin
        labelled = lane_label(direction, stop, index) == stop
        if labelled and slot.lane is not None:
            self.lane_busy += 1
        if labelled and slot.lane is None:
            pending = [item for item in state.lane_pending[direction] if item[0] <= self.cycle]
            if pending:
                targets = sorted({target for _, target in pending})
                turn = state.lane_turn[direction]
                target = next((t for t in targets if t >= turn), targets[0])
                chosen = next(item for item in pending if item[1] == target)
                state.lane_pending[direction].remove(chosen)
                state.lane_turn[direction] = (target + 1) % STOPS
                self.lane_wait = max(self.lane_wait, self.cycle - chosen[0])
                slot.lane = (target, stop)

    # -----------------------------------------------------------
    # Ejection buffer and its read port
    # -----------------------------------------------------------

    def write_buffer(self, stop, ejected):
        state = self.stops[stop]
        ejected.sort(key=lambda item: item[0])
        for direction, flit in ejected:

            # an entry freed in this cycle still counts against the write
            held = sum(1 for item in state.buffer if item.read is None or item.read + 1 >= self.cycle)
            if held >= BUFFER_DEPTH:
                state.faults["credit"] += 1
                self.fault_log.append((self.cycle, stop, direction, self.cycle % SLOTS, "credit"))
                continue
            state.buffer.append(BufferEntry(flit, direction, self.cycle))

    def read_buffer(self, stop):
        state = self.stops[stop]
        state.buffer = [item for item in state.buffer if item.read is None or item.read + 1 >= self.cycle]
        for item in state.buffer:
            if item.read is None:
                if item.written < self.cycle:
                    item.read = self.cycle
                    self.retire(stop, item)
                return

    def retire(self, stop, item):
        state = self.stops[stop]
        flit = item.flit
        moved = item.read + 1
        credit_cycle = item.read + 2
        if flit.kind == GUARANTEED:
            self.received[stop].append(moved)
            self.deliveries.setdefault((flit.source, flit.conn), []).append(moved)
            bit = 1 << (CONNECTIONS * flit.source + flit.conn)
            state.credit_returns[item.direction].append((credit_cycle, bit))
        else:
            self.best_effort_delivered += 1
            self.received_best_effort[stop].append(moved)
            state.lane_pending[item.direction].append((credit_cycle, flit.source))

    # -----------------------------------------------------------
    # Host gateway on the cw link from stop 7 to stop 0
    # -----------------------------------------------------------

    def gateway(self, index):
        slot = self.ring[CW][HOP_CYCLES * GATEWAY_STOP + 1]
        if index == GATEWAY_TAKE and slot.flit is not None and slot.flit.kind == ANSWER:
            self.answers.append((self.cycle, slot.flit.source))
            slot.flit = None
        if index == GATEWAY_SEND and self.host_reads:
            if slot.flit is None:
                slot.flit = Flit(REQUEST, self.gateway_target, 0, injected=self.cycle)
                self.gateway_target = (self.gateway_target + 1) % STOPS
            else:
                self.gateway_blocked += 1

    # -----------------------------------------------------------
    # Cycle
    # -----------------------------------------------------------

    def tick(self):
        index = self.cycle % SLOTS

        # quarter load: one best-effort flit per source every four full-load intervals
        if self.traffic == TRAFFIC_QUARTER and self.cycle % QUARTER_BEST_EFFORT_INTERVAL == 0:
            for state in self.stops:
                state.best_effort_offered = min(QUEUE_DEPTH, state.best_effort_offered + 1)

        for stop in range(STOPS):
            ejected = []
            for direction in DIRECTIONS:
                self.handle(stop, direction, index, ejected)
            self.read_buffer(stop)
            self.write_buffer(stop, ejected)

        # Staging runs before this cycle's credit arrivals are counted, so a returned credit
        # serves the index two cycles on, as the loop budget assumes.
        for stop in range(STOPS):
            state = self.stops[stop]
            for direction in DIRECTIONS:
                state.staged[direction] = self.select(stop, direction, (index + 1) % SLOTS)
            for kind, key in state.arrived:
                if kind == "g":
                    state.counters[key] += 1
                    sent = state.in_flight[("g", key)].popleft()
                    self.loops.setdefault((stop, key), []).append(self.cycle + 2 - sent)
                else:
                    state.lane_counters[key] += 1
                    sent = state.in_flight[("b", key)].popleft()
                    self.best_effort_loops.setdefault((stop, key), []).append(self.cycle + 2 - sent)
            state.arrived = []

        self.gateway(index)
        if self.cycle >= self.measure_from:
            for direction in DIRECTIONS:
                self.occupied[direction] += sum(1 for slot in self.ring[direction] if slot.flit is not None)
            self.occupancy_samples += 1
        for ring in self.ring:
            ring.rotate(1)
        self.cycle += 1

    def prime(self):
        for stop in range(STOPS):
            for direction in DIRECTIONS:
                self.stops[stop].staged[direction] = self.select(stop, direction, 0)

    def run(self, warm_periods=16, measured_periods=32):
        self.prime()
        total = (warm_periods + measured_periods) * SLOTS
        self.measure_from = warm_periods * SLOTS
        while self.cycle < total:
            self.tick()

        start = warm_periods * SLOTS
        window = (start, total)
        per_period = []
        per_period_best_effort = []
        for stop in range(STOPS):
            count = sum(1 for cycle in self.received[stop] if start <= cycle < total)
            per_period.append(count / measured_periods)
            count = sum(1 for cycle in self.received_best_effort[stop] if start <= cycle < total)
            per_period_best_effort.append(count / measured_periods)
        occupancy = tuple(value / self.occupancy_samples for value in self.occupied)

        faults = [dict(state.faults) for state in self.stops]
        return Results(total, window, [list(times) for times in self.received], per_period,
                       per_period_best_effort, occupancy,
                       self.loops, self.best_effort_loops, self.injections, self.deliveries,
                       faults, self.owned_arrivals, self.best_effort_delivered, self.lane_wait,
                       self.lane_busy, self.gateway_blocked, self.answers)


def predict(schedule, traffic=TRAFFIC_FULL, best_effort=True, host_reads=True, **options):
    return RingModel(schedule, traffic, best_effort, host_reads).run(**options)
