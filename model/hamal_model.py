from dataclasses import dataclass, field, replace

# SIZES

START_COUNT = 8
WALKER_COUNTS = (6, 7, 8)
CLASS_COUNT = 32
STATE_COUNT = 128
FLOW_COUNT = 256
PENDING_ENTRIES = 64
MAX_LENGTH = 2048
RUN_LIMIT = 65535
OFFSET_MASK = 0xFFFFFFFF    # offsets and ends are 32-bit and wrap

MATCH_PORT = 0
RESCAN_PORT = 1

MATCH_KIND = 0          # match port
CLOSE_KIND = 1          # match port
MISS_KIND = 0           # rescan port
ABANDON_KIND = 1        # rescan port
RESCAN_CLOSE_KIND = 2   # rescan port

TOP_STATION = 0
COMPOSER_STATION = 5
ALL_LANES_STATION = 14
READ = 0
WRITE = 1
DONE = 1

CONTROL = 0x00
TOP_STATUS = 0x01
LANE_STATUS = 0x00
START_BASE = 0x10
TABLE_DATA_BASE = 0x20
TABLE_WRITE = 0x24
DELIMITER = 0x30
CLASS_BASE = 0x40


def lane_station(lane):
    return 1 + lane


# AUTOMATON

@dataclass
class Automaton:
    classes: list               # 256 class numbers
    table: dict                 # (state, class) -> (next state, accept)
    starts: list                # eight start states

    def step(self, state, byte_class):
        entry = self.table.get((state, byte_class))
        if entry is None:
            raise KeyError(f"table entry ({state}, {byte_class}) was never written")
        return entry

    def reachable_states(self):
        seen = set(self.starts)
        work = list(self.starts)
        while work:
            state = work.pop()
            for byte_class in range(CLASS_COUNT):
                target, _ = self.step(state, byte_class)
                if target not in seen:
                    seen.add(target)
                    work.append(target)
        return sorted(seen)

    def table_word(self, address):
        state = address >> 1
        word = 0
        for low in range(16):
            target, accept = self.step(state, (address & 1) * 16 + low)
            entry = target | (accept << 7)
            for bit in range(8):
                if entry >> bit & 1:
                    word |= 1 << (16 * bit + low)
        return word

    def class_word(self, index):
        word = 0
        for position in range(4):
            word |= self.classes[4 * index + position] << (8 * position)
        return word


def pattern_automaton(classes, patterns, starts):
    """Aho-Corasick machine over byte classes, one state per trie node."""
    children = [{}]
    depth = [0]
    output = [False]
    for pattern in patterns:
        node = 0
        for byte_class in pattern:
            if byte_class not in children[node]:
                children.append({})
                depth.append(depth[node] + 1)
                output.append(False)
                children[node][byte_class] = len(children) - 1
            node = children[node][byte_class]
        output[node] = True
    if len(children) > STATE_COUNT:
        raise ValueError("too many states")

    # failure links, breadth first
    failure = [0] * len(children)
    order = sorted(range(1, len(children)), key=lambda node: depth[node])
    delta = {}
    for byte_class in range(CLASS_COUNT):
        delta[0, byte_class] = children[0].get(byte_class, 0)
    for node in order:
        for byte_class in range(CLASS_COUNT):
            if byte_class in children[node]:
                delta[node, byte_class] = children[node][byte_class]
            else:
                delta[node, byte_class] = delta[failure[node], byte_class]
        for byte_class, child in children[node].items():
            failure[child] = delta[failure[node], byte_class] if node else 0
            output[child] = output[child] or output[failure[child]]

    table = {}
    for (node, byte_class), target in delta.items():
        table[node, byte_class] = (target, int(output[target]))
    return Automaton(classes=list(classes), table=table, starts=list(starts))


# LANE SCAN

@dataclass(frozen=True)
class Column:
    end: int
    known: bool = True
    match: bool = False
    accept: int = 0
    offset: int = 0


def host_starts(starts, walkers=START_COUNT):
    """Start set that the host programs into a lane of the given walker count."""
    result = list(starts[:walkers])
    for index in range(walkers, START_COUNT):
        result.append(result[index - walkers])
    return result


def scan(automaton, data, walkers=START_COUNT):
    byte_classes = [automaton.classes[byte] for byte in data]
    columns = []
    for start in automaton.starts[:walkers]:
        state = start
        match = False
        accept = 0
        offset = 0
        for index, byte_class in enumerate(byte_classes):
            target, hit = automaton.step(state, byte_class)
            if hit and not match:
                match = True
                accept = target
                offset = index
            state = target
        columns.append(Column(end=state, match=match, accept=accept, offset=offset))

    # A lane with fewer walkers repeats column j - walkers in column j, whatever start j holds.
    return [columns[index % walkers] for index in range(START_COUNT)]


def pack_transfer_map(columns):
    value = 0
    for index, column in enumerate(columns):
        bits = column.end | (column.match << 7) | (column.accept << 8) | (column.offset << 15)
        value |= bits << (26 * index)
    return value


def unpack_transfer_map(value):
    columns = []
    for index in range(START_COUNT):
        bits = value >> (26 * index) & ((1 << 26) - 1)
        columns.append(Column(end=bits & 0x7F, match=bool(bits >> 7 & 1),
                              accept=bits >> 8 & 0x7F, offset=bits >> 15))
    return columns


# COMPOSITION

def compose(earlier, later, earlier_length, starts):
    result = []
    for column in earlier:
        if not column.known:
            result.append(column)
            continue
        if column.end in starts:
            successor = later[starts.index(column.end)]
            if column.match:
                result.append(replace(column, end=successor.end, known=successor.known))
            else:
                result.append(replace(successor, offset=successor.offset + earlier_length))
        elif column.match:
            result.append(replace(column, known=False))
        else:
            result.append(Column(end=column.end, known=False, offset=earlier_length))
    return result


# DESCRIPTORS AND RECORDS

def descriptor(flow, offset, length, last=False, final=False):
    return (flow | (offset << 8) | ((length & 0xFFF) << 40)
            | (int(last) << 52) | (int(final) << 53))


def beat_bytes(tkeep):
    """Bytes that the dispatcher takes from a beat, and whether the beat is malformed."""
    count = bin(tkeep).count("1")
    contiguous = tkeep != 0 and tkeep == (1 << count) - 1
    return max(count, 1), not contiguous


def ingest(beats, length):
    """Bytes passed to the lane and the mismatch mark, from (tdata, tkeep) beats."""
    data = bytearray()
    malformed = False
    for tdata, tkeep in beats:
        count, bad = beat_bytes(tkeep)
        malformed |= bad
        data += tdata.to_bytes(8, "little")[:count]
    mismatch = malformed or len(data) != length or length > MAX_LENGTH
    return bytes(data), mismatch


@dataclass(frozen=True)
class Record:
    port: int
    kind: int
    flow: int
    state: int = 0
    offset: int = 0

    def data(self):
        if self.port == MATCH_PORT:
            return self.kind | (self.flow << 2) | (self.state << 10) | (self.offset << 17)
        return self.flow | (self.offset << 8) | (self.state << 40) | (self.kind << 47)

    def line(self):
        return self.data() | (self.port << 64)


def lane_status(lane, walkers=START_COUNT, idle=True):
    return int(idle) | (lane << 8) | (walkers << 12)


def ring_packet(station, op, address, data=0, tag=0, status=0):
    header = (station << 12) | (op << 10) | (status << 8) | tag
    return header | (address << 16) | ((data & 0xFFFFFFFF) << 32)


# COMPOSER

@dataclass
class Map:
    flow: int
    offset: int
    length: int
    columns: list
    last: bool = False
    final: bool = False
    mismatch: bool = False

    @property
    def end(self):
        return (self.offset + self.length) & OFFSET_MASK


@dataclass
class FlowState:
    active: bool = False
    open: bool = False
    abandoned: bool = False
    reported: bool = False
    rescan_port: bool = False
    last_seen: bool = False
    final_seen: bool = False
    inflight: int = 0
    base: int = 0
    next: int = 0
    columns: list = field(default_factory=list)


class Composer:
    def __init__(self, starts, pending_entries=PENDING_ENTRIES):
        self.starts = list(starts)
        self.pending_entries = pending_entries
        self.flows = [FlowState() for _ in range(FLOW_COUNT)]
        self.pending = []
        self.records = []
        self.wide_offsets = []

    def bind(self, flow):
        self.flows[flow].inflight += 1

    def take(self, piece):
        state = self.flows[piece.flow]
        start = len(self.records)
        state.inflight = max(state.inflight - 1, 0)
        state.final_seen |= piece.final

        if state.abandoned:
            pass
        elif piece.mismatch:
            state.active = True
            self._abandon(piece.flow)
        elif not state.open:
            state.active = True
            state.open = True
            state.base = piece.offset
            state.next = piece.end
            state.columns = list(piece.columns)
            state.last_seen = piece.last
            self._report(piece.flow)
            self._chain(piece.flow)
        elif piece.offset == state.next or piece.end == state.base:
            if self._join(piece.flow, piece):
                self._chain(piece.flow)
        elif self._overlaps(piece):
            self._abandon(piece.flow)
        elif len(self.pending) >= self.pending_entries:
            self._abandon(piece.flow)
        else:
            self.pending.append(piece)

        self._close_if_done(piece.flow)
        return self.records[start:]

    def flush(self):
        start = len(self.records)
        for flow, state in enumerate(self.flows):
            if not state.active:
                continue
            if not state.abandoned:
                self._abandon(flow)
            self._close(flow)
        return self.records[start:]

    def pending_in_use(self):
        return len(self.pending)

    # run updates

    def _join(self, flow, piece):
        state = self.flows[flow]
        if piece.offset == state.next:
            base, next_offset = state.base, piece.end
        else:
            base, next_offset = piece.offset, state.next
        if base > 0 and (next_offset - base) & OFFSET_MASK > RUN_LIMIT:
            self._abandon(flow)
            return False

        if piece.offset == state.next:
            state.columns = compose(state.columns, piece.columns, (state.next - state.base) & OFFSET_MASK,
                                    self.starts)
        else:
            state.columns = compose(piece.columns, state.columns, piece.length, self.starts)
        state.base = base
        state.next = next_offset
        state.last_seen |= piece.last
        self._report(flow)
        return True

    def _chain(self, flow):
        state = self.flows[flow]
        while state.open and not state.abandoned:
            successor = self._find(flow, lambda entry: entry.offset == state.next)
            if successor is None:
                successor = self._find(flow, lambda entry: entry.end == state.base)
            if successor is None:
                return
            self.pending.remove(successor)
            self._join(flow, successor)

    def _find(self, flow, test):
        for entry in self.pending:
            if entry.flow == flow and test(entry):
                return entry
        return None

    def _overlaps(self, piece):
        state = self.flows[piece.flow]
        spans = [(state.base, state.next)]
        spans += [(entry.offset, entry.end) for entry in self.pending if entry.flow == piece.flow]
        return any(piece.offset < end and begin < piece.end for begin, end in spans)

    # records

    def _emit(self, flow, port, kind, state=0, offset=0):
        if port == RESCAN_PORT:
            self.flows[flow].rescan_port = True
        self.records.append(Record(port=port, kind=kind, flow=flow, state=state, offset=offset))

    def _report(self, flow):
        state = self.flows[flow]
        if state.base != 0 or state.reported or state.abandoned:
            return
        column = state.columns[0]
        if column.match:
            self._check_width(flow, column.offset)
            self._emit(flow, MATCH_PORT, MATCH_KIND, column.accept, state.base + column.offset)
            state.reported = True
        elif not column.known:
            self._check_width(flow, column.offset)
            self._emit(flow, RESCAN_PORT, MISS_KIND, column.end, state.base + column.offset)
            state.reported = True

    def _check_width(self, flow, offset):
        # A record holds 32 offset bits, so a report past them is flagged.
        if offset > OFFSET_MASK:
            self.wide_offsets.append((flow, offset))

    def _abandon(self, flow):
        state = self.flows[flow]
        if state.abandoned:
            return
        if state.open and state.base == 0 and state.columns[0].known:
            self._emit(flow, RESCAN_PORT, ABANDON_KIND, state.columns[0].end, state.next)
        else:
            self._emit(flow, RESCAN_PORT, ABANDON_KIND)
        state.abandoned = True
        self.pending = [entry for entry in self.pending if entry.flow != flow]

    def _close_if_done(self, flow):
        state = self.flows[flow]
        if not state.active or not state.final_seen or state.inflight:
            return
        if state.abandoned or (state.open and state.base == 0 and state.last_seen):
            self._close(flow)

    def _close(self, flow):
        state = self.flows[flow]
        if state.rescan_port:
            self._emit(flow, RESCAN_PORT, RESCAN_CLOSE_KIND)
        else:
            self._emit(flow, MATCH_PORT, CLOSE_KIND)
        self.pending = [entry for entry in self.pending if entry.flow != flow]
        self.flows[flow] = FlowState(inflight=state.inflight)
