# ---------------------------------------------------------------
# schedule.py  Slot table and credit grant compiler
# ---------------------------------------------------------------

from dataclasses import dataclass, field, replace

# ---------------------------------------------------------------
# Ring constants
# ---------------------------------------------------------------

STOPS         = 8
SLOTS         = 64
HOP_CYCLES    = 3
CONNECTIONS   = 5
MAX_CREDITS   = 8
MAX_REACH     = 7
LANE_PERIOD   = 8
LOOP_BUDGET   = 32

# The lane returns one credit per 8 cycles from each stop and direction, so best-effort
# limits into a stop are held to what it can return within the 32-cycle loop.
LANE_CREDITS  = LOOP_BUDGET // LANE_PERIOD
BEST_EFFORT   = 7

CW            = 0
CCW           = 1
DIRECTIONS    = (CW, CCW)
DIRECTION_NAMES = ("cw", "ccw")

# register map
CW_TABLE      = 0x00
CCW_TABLE     = 0x04
CONN          = 0x10
BE            = 0x20
FAULT         = 0x30
ID            = 0x31
TABLE_BLOCK   = 16
ENTRY_BITS    = 7


class ScheduleError(ValueError):

    def __init__(self, problems):
        super().__init__("; ".join(text for _, text in problems))
        self.problems = list(problems)

    def kinds(self):
        return {kind for kind, _ in self.problems}


# ---------------------------------------------------------------
# Ring geometry
# ---------------------------------------------------------------

def step(stop, direction, hops=1):
    if direction == CW:
        return (stop + hops) % STOPS
    return (stop - hops) % STOPS


def hops_between(source, destination, direction):
    if direction == CW:
        return (destination - source) % STOPS
    return (source - destination) % STOPS


def cell_after(stop, index, direction, hops):
    return step(stop, direction, hops), (index + HOP_CYCLES * hops) % SLOTS


def is_configuration_cell(direction, stop, index):
    return direction == CW and index == HOP_CYCLES * stop


def lane_label(direction, stop, index):
    if direction == CW:
        return (index - HOP_CYCLES * stop) % LANE_PERIOD
    return (index + HOP_CYCLES * stop) % LANE_PERIOD


# ---------------------------------------------------------------
# Schedule records
# ---------------------------------------------------------------

@dataclass(frozen=True)
class Connection:
    source: int
    connection: int
    destination: int
    direction: int
    limit: int
    slots: int = 0
    indices: tuple = ()
    fill: bool = False

    @property
    def hops(self):
        return hops_between(self.source, self.destination, self.direction)


@dataclass(frozen=True)
class BestEffort:
    source: int
    destination: int
    direction: int
    limit: int

    @property
    def hops(self):
        return hops_between(self.source, self.destination, self.direction)


@dataclass(frozen=True)
class Entry:
    own: int = 0
    conn: int = 0
    reach: int = 0

    def bits(self):
        return self.own << 6 | self.conn << 3 | self.reach


@dataclass
class Schedule:
    name: str
    tables: list
    connections: tuple
    best_effort: tuple
    tolerated: list = field(default_factory=list)

    def entry(self, stop, direction, index):
        return self.tables[stop][direction][index % SLOTS]

    def connection(self, source, number):
        for item in self.connections:
            if item.source == source and item.connection == number:
                return item
        return None

    def best_effort_to(self, source, destination):
        for item in self.best_effort:
            if item.source == source and item.destination == destination:
                return item
        return None

    def owned_indices(self, source, number):
        item = self.connection(source, number)
        if item is None:
            return []
        table = self.tables[source][item.direction]
        return [i for i, entry in enumerate(table) if entry.own and entry.conn == number]


def empty_tables():
    return [[[Entry() for _ in range(SLOTS)] for _ in DIRECTIONS] for _ in range(STOPS)]


# ---------------------------------------------------------------
# Register checks
# ---------------------------------------------------------------

def register_problems(connections, best_effort):
    problems = []
    seen = set()
    per_stop = [0] * STOPS

    for item in connections:
        name = f"connection {item.source}.{item.connection}"
        if not (0 <= item.source < STOPS and 0 <= item.destination < STOPS):
            problems.append(("registers", f"{name} names a stop outside 0 to 7"))
            continue
        if not 0 <= item.connection < CONNECTIONS:
            problems.append(("registers", f"{name} is not one of the {CONNECTIONS} connections"))
        if item.destination == item.source:
            problems.append(("registers", f"{name} is addressed to its own stop"))
        if item.direction not in DIRECTIONS:
            problems.append(("registers", f"{name} has no valid direction"))
        if not 0 <= item.limit <= MAX_CREDITS:
            problems.append(("credits", f"{name} has credit limit {item.limit}, outside 0 to 8"))
        if (item.source, item.connection) in seen:
            problems.append(("registers", f"{name} is given twice"))
        seen.add((item.source, item.connection))
        per_stop[item.source] += 1

    for stop, count in enumerate(per_stop):
        if count > CONNECTIONS:
            problems.append(("registers", f"stop {stop} has {count} connections"))

    seen = set()
    for item in best_effort:
        name = f"best-effort {item.source} to {item.destination}"
        if not (0 <= item.source < STOPS and 0 <= item.destination < STOPS):
            problems.append(("registers", f"{name} names a stop outside 0 to 7"))
            continue
        if item.destination == item.source:
            problems.append(("registers", f"{name} is addressed to its own stop"))
        if item.direction not in DIRECTIONS:
            problems.append(("registers", f"{name} has no valid direction"))
        if not 1 <= item.limit <= MAX_CREDITS:
            problems.append(("credits", f"{name} has credit limit {item.limit}, outside 1 to 8"))
        if (item.source, item.destination) in seen:
            problems.append(("registers", f"{name} is given twice"))
        seen.add((item.source, item.destination))

    return problems


# ---------------------------------------------------------------
# Slot occupancy
# ---------------------------------------------------------------

class Occupancy:

    def __init__(self):
        self.owner = [dict(), dict()]
        self.carried = [dict(), dict()]

    def path(self, connection, index):
        cells = []
        for hops in range(1, connection.hops + 1):
            cells.append(cell_after(connection.source, index, connection.direction, hops))
        return cells

    def legal(self, connection, index):
        direction = connection.direction
        here = (connection.source, index)
        if here in self.owner[direction]:
            return False
        if is_configuration_cell(direction, *here):
            return False
        flit = self.carried[direction].get(here)
        if flit is not None and flit[1] != connection.source:
            return False

        cells = self.path(connection, index)
        for hops, cell in enumerate(cells, start=1):
            if is_configuration_cell(direction, *cell):
                return False
            if cell in self.carried[direction]:
                return False
            if hops < len(cells) and cell in self.owner[direction]:
                return False
        return True

    def claim(self, connection, index):
        direction = connection.direction
        here = (connection.source, index)
        if here in self.owner[direction]:
            return False
        self.owner[direction][here] = connection
        for cell in self.path(connection, index):
            self.carried[direction].setdefault(cell, (connection, connection.destination))
        return True


def spread_indices(occupancy, connection):
    chosen = []
    wanted = connection.slots
    for n in range(wanted):
        target = (n * SLOTS) // wanted
        for distance in range(SLOTS):
            index = (target + distance) % SLOTS
            if index not in chosen and occupancy.legal(connection, index):
                occupancy.claim(connection, index)
                chosen.append(index)
                break
        else:
            return chosen
    return chosen


def fill_indices(occupancy, connection):
    chosen = []
    for index in range(SLOTS):
        if occupancy.legal(connection, index):
            occupancy.claim(connection, index)
            chosen.append(index)
    return chosen


# ---------------------------------------------------------------
# Reach
# ---------------------------------------------------------------

# A best-effort flit may end at an owned slot, since the owner empties and refills it in one
# cycle. It may not enter the configuration slot at all: one that reaches stop 0 at index 0
# has left stop 7 occupied at index 62 and holds off the gateway.
def reach_of(tables, stop, direction, index):
    if is_configuration_cell(direction, stop, index):
        return 0
    for hops in range(1, MAX_REACH + 1):
        cell = cell_after(stop, index, direction, hops)
        if is_configuration_cell(direction, *cell):
            return hops - 1
        if tables[cell[0]][direction][cell[1]].own:
            return hops
    return MAX_REACH


def set_reach(tables):
    for stop in range(STOPS):
        for direction in DIRECTIONS:
            row = tables[stop][direction]
            for index in range(SLOTS):
                row[index] = replace(row[index], reach=reach_of(tables, stop, direction, index))


# ---------------------------------------------------------------
# Compiler
# ---------------------------------------------------------------

def compile_schedule(name, connections, best_effort=(), tolerate=()):
    connections = tuple(connections)
    best_effort = tuple(best_effort)

    problems = register_problems(connections, best_effort)
    if problems:
        raise ScheduleError(problems)

    tables = empty_tables()
    occupancy = Occupancy()

    # explicit indices
    for item in connections:
        for index in item.indices:
            if not 0 <= index < SLOTS:
                problems.append(("registers", f"connection {item.source}.{item.connection} asks for index {index}"))
                continue
            if not occupancy.claim(item, index):
                holder = occupancy.owner[item.direction][(item.source, index)]
                problems.append(("claimed", f"{DIRECTION_NAMES[item.direction]} index {index} of stop {item.source} "
                                            f"is claimed by connections {holder.connection} and {item.connection}"))
                continue
            tables[item.source][item.direction][index] = Entry(own=1, conn=item.connection)

    # allocated indices, longest paths first, then the fill
    allocated = [item for item in connections if not item.indices and item.slots and not item.fill]
    allocated.sort(key=lambda item: -item.hops)
    for item in allocated:
        chosen = spread_indices(occupancy, item)
        if len(chosen) < item.slots:
            problems.append(("slots", f"connection {item.source}.{item.connection} wants {item.slots} slots, "
                                      f"{len(chosen)} are free"))
        for index in chosen:
            tables[item.source][item.direction][index] = Entry(own=1, conn=item.connection)

    for item in connections:
        if item.fill:
            for index in fill_indices(occupancy, item):
                tables[item.source][item.direction][index] = Entry(own=1, conn=item.connection)

    set_reach(tables)
    schedule = Schedule(name, tables, connections, best_effort)

    problems += check_schedule(schedule)
    tolerated = [problem for problem in problems if problem[0] in tolerate]
    refused = [problem for problem in problems if problem[0] not in tolerate]
    if refused:
        raise ScheduleError(refused)
    schedule.tolerated = tolerated
    return schedule


# ---------------------------------------------------------------
# Schedule rules
# ---------------------------------------------------------------

def check_schedule(schedule):
    problems = []
    tables = schedule.tables
    enabled = {(item.source, item.connection): item for item in schedule.connections}

    # owned entries and configuration slot
    for stop in range(STOPS):
        for direction in DIRECTIONS:
            for index, entry in enumerate(tables[stop][direction]):
                where = f"{DIRECTION_NAMES[direction]} index {index} of stop {stop}"
                if is_configuration_cell(direction, stop, index) and (entry.own or entry.reach):
                    problems.append(("configuration", f"{where} is the configuration slot and must have own 0 and reach 0"))
                if not entry.own:
                    continue
                item = enabled.get((stop, entry.conn))
                if item is None or item.direction != direction:
                    problems.append(("registers", f"{where} is owned by connection {entry.conn}, "
                                                  f"which is not enabled on {DIRECTION_NAMES[direction]}"))

    # guaranteed paths
    for direction in DIRECTIONS:
        carried = {}
        for stop in range(STOPS):
            for index, entry in enumerate(tables[stop][direction]):
                item = enabled.get((stop, entry.conn))
                if not entry.own or item is None or item.direction != direction:
                    continue
                for hops in range(1, item.hops + 1):
                    cell = cell_after(stop, index, direction, hops)
                    name = f"connection {stop}.{entry.conn} from index {index}"
                    if is_configuration_cell(direction, *cell):
                        problems.append(("configuration", f"{name} runs into the configuration slot at stop {cell[0]}"))
                    if cell in carried:
                        problems.append(("overlap", f"{name} shares the slot at stop {cell[0]} index {cell[1]} "
                                                    f"with {carried[cell]}"))
                    carried.setdefault(cell, name)
                    if hops < item.hops and tables[cell[0]][direction][cell[1]].own:
                        problems.append(("occupied", f"{name} passes stop {cell[0]} at its owned index {cell[1]}, "
                                                     f"which cannot arrive empty"))

    # reach
    for stop in range(STOPS):
        for direction in DIRECTIONS:
            for index, entry in enumerate(tables[stop][direction]):
                where = f"{DIRECTION_NAMES[direction]} index {index} of stop {stop}"
                for hops in range(1, entry.reach + 1):
                    cell = cell_after(stop, index, direction, hops)
                    if is_configuration_cell(direction, *cell):
                        problems.append(("reach", f"reach {entry.reach} at {where} covers the configuration slot"))
                        break
                    if hops < entry.reach and tables[cell[0]][direction][cell[1]].own:
                        problems.append(("reach", f"reach {entry.reach} at {where} passes an owned slot of stop {cell[0]}"))
                        break

    # credits into each stop
    for destination in range(STOPS):
        total = sum(item.limit for item in schedule.connections if item.destination == destination)
        total += sum(item.limit for item in schedule.best_effort if item.destination == destination)
        if total > MAX_CREDITS:
            problems.append(("credits", f"{total} credits are granted into stop {destination}"))
        for direction in DIRECTIONS:
            lane = sum(item.limit for item in schedule.best_effort
                       if item.destination == destination and item.direction == direction)
            if lane > LANE_CREDITS:
                problems.append(("lane", f"{lane} best-effort credits return from stop {destination} on "
                                         f"{DIRECTION_NAMES[direction]}, the lane carries {LANE_CREDITS}"))

    return problems


# ---------------------------------------------------------------
# Host requests
# ---------------------------------------------------------------

def request_payload(address, data, write=True):
    return int(write) << 127 | address << 112 | data


def connection_data(item, enable):
    return enable | item.direction << 1 | item.destination << 2 | item.limit << 8


def best_effort_data(item, enable):
    return enable | item.direction << 1 | item.limit << 8


def table_block(tables, stop, direction, block):
    data = 0
    for j in range(TABLE_BLOCK):
        data |= tables[stop][direction][TABLE_BLOCK * block + j].bits() << ENTRY_BITS * j
    return data


def host_requests(schedule):
    requests = []

    # tables, blocks left at their reset value skipped
    for stop in range(STOPS):
        for direction, base in ((CW, CW_TABLE), (CCW, CCW_TABLE)):
            for block in range(SLOTS // TABLE_BLOCK):
                data = table_block(schedule.tables, stop, direction, block)
                if data:
                    requests.append((stop, request_payload(base + block, data)))

    # registers, disabled
    for item in schedule.connections:
        requests.append((item.source, request_payload(CONN + item.connection, connection_data(item, 0))))
    for item in schedule.best_effort:
        requests.append((item.source, request_payload(BE + item.destination, best_effort_data(item, 0))))

    # enables
    for item in schedule.connections:
        requests.append((item.source, request_payload(CONN + item.connection, connection_data(item, 1))))
    for item in schedule.best_effort:
        requests.append((item.source, request_payload(BE + item.destination, best_effort_data(item, 1))))

    return requests


def decode_requests(requests):
    tables = empty_tables()
    registers = {}
    for stop, payload in requests:
        write = payload >> 127 & 1
        address = payload >> 112 & 0xFF
        data = payload & ((1 << 112) - 1)
        if not write:
            continue
        if address < CONN:
            direction = CW if address < CCW_TABLE else CCW
            block = address - (CW_TABLE if direction == CW else CCW_TABLE)
            for j in range(TABLE_BLOCK):
                bits = data >> ENTRY_BITS * j & 0x7F
                tables[stop][direction][TABLE_BLOCK * block + j] = Entry(bits >> 6 & 1, bits >> 3 & 7, bits & 7)
        else:
            registers[(stop, address)] = data
    return tables, registers


def connection_word(schedule, item):
    if isinstance(item, BestEffort):
        return item.source << 13 | BEST_EFFORT << 10 | item.destination << 7 | item.direction << 6
    owned = len(schedule.owned_indices(item.source, item.connection))
    return item.source << 13 | item.connection << 10 | item.destination << 7 | item.direction << 6 | owned
