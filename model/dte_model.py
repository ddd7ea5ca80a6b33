from dataclasses import dataclass, field

LANES = 8
SETS = 128
NIBBLES_PER_WORD = 31
SKID_DEPTH = 1
SYNC_TAG = 8
COUNT_MAX = 0xFFFF
NUMBER_MODULUS = 1 << 48
COUNTER_MODULUS = 1 << 32
TIMESTAMP_MASK = (1 << 64) - 1

SIZE_MASKS = (0xFF, 0xFFFF, 0xFFFF_FFFF, 0xFFFF_FFFF_FFFF_FFFF)

CODE_PAD = 0
CODE_HIT0 = 1
CODE_HIT1 = 2
CODE_MISS = 3
CODE_DROP = 4
CODE_FILTER = 5
CODE_RESTART = 6


class DecodeError(Exception):
    pass


def set_index(pc, size):
    pc &= 0xFFF
    return (pc & 0x7F) ^ ((size & 3) << 5 | pc >> 7)


def masked_value(size, data):
    return data & SIZE_MASKS[size]


def field_nibbles(value, count):
    return tuple((value >> (4 * position)) & 0xF for position in range(count))


def field_value(nibbles):
    return sum(nibble << (4 * position) for position, nibble in enumerate(nibbles))


# records

@dataclass(frozen=True)
class HitRecord:
    way: int

    def nibbles(self):
        return (CODE_HIT0 + self.way,)


@dataclass(frozen=True)
class MissRecord:
    difference: int

    @property
    def mask(self):
        return sum(1 << byte for byte in range(8) if (self.difference >> (8 * byte)) & 0xFF)

    def nibbles(self):
        payload = []
        for byte in range(8):
            value = (self.difference >> (8 * byte)) & 0xFF
            if value:
                payload += field_nibbles(value, 2)
        return (CODE_MISS,) + field_nibbles(self.mask, 2) + tuple(payload)


@dataclass(frozen=True)
class DropRecord:
    count: int

    def nibbles(self):
        assert 0 < self.count <= COUNT_MAX
        return (CODE_DROP,) + field_nibbles(self.count, 4)


@dataclass(frozen=True)
class FilterRecord:
    count: int

    def nibbles(self):
        assert 0 < self.count <= COUNT_MAX
        return (CODE_FILTER,) + field_nibbles(self.count, 4)


@dataclass(frozen=True)
class RestartRecord:
    number: int

    def nibbles(self):
        assert 0 <= self.number < NUMBER_MODULUS
        return (CODE_RESTART,) + field_nibbles(self.number, 12)


def record_length(code, nibbles_after_code):
    if code in (CODE_HIT0, CODE_HIT1):
        return 1
    if code == CODE_MISS:
        if len(nibbles_after_code) < 2:
            return 3
        mask = field_value(nibbles_after_code[:2])
        return 3 + 2 * bin(mask).count("1")
    if code in (CODE_DROP, CODE_FILTER):
        return 5
    if code == CODE_RESTART:
        return 13
    raise DecodeError(f"unknown record code {code}")


def parse_record(nibbles):
    code = nibbles[0]
    if code in (CODE_HIT0, CODE_HIT1):
        return HitRecord(code - CODE_HIT0)
    if code == CODE_MISS:
        mask = field_value(nibbles[1:3])
        if mask == 0:
            raise DecodeError("miss record with an empty byte mask")
        difference = 0
        position = 3
        for byte in range(8):
            if mask >> byte & 1:
                value = field_value(nibbles[position:position + 2])
                if value == 0:
                    raise DecodeError("miss record carries a zero byte")
                difference |= value << (8 * byte)
                position += 2
        return MissRecord(difference)
    if code in (CODE_DROP, CODE_FILTER):
        count = field_value(nibbles[1:5])
        if count == 0:
            raise DecodeError("count record with a zero count")
        return DropRecord(count) if code == CODE_DROP else FilterRecord(count)
    if code == CODE_RESTART:
        return RestartRecord(field_value(nibbles[1:13]))
    raise DecodeError(f"unknown record code {code}")


# words

def lane_word(core, nibbles):
    assert 0 < len(nibbles) <= NIBBLES_PER_WORD
    word = (core & 7) << 124
    for position, nibble in enumerate(nibbles):
        word |= (nibble & 0xF) << (4 * position)
    return word


def sync_word(timestamp):
    return SYNC_TAG << 124 | (timestamp & TIMESTAMP_MASK)


def word_tag(word):
    return word >> 124 & 0xF


def word_nibbles(word):
    return [(word >> (4 * position)) & 0xF for position in range(NIBBLES_PER_WORD)]


def split_records(word):
    nibbles = word_nibbles(word)
    records = []
    position = 0
    while position < NIBBLES_PER_WORD:
        code = nibbles[position]
        if code == CODE_PAD:
            if any(nibbles[position:]):
                raise DecodeError("non-zero nibble after padding")
            break
        length = record_length(code, nibbles[position + 1:position + 3])
        if position + length > NIBBLES_PER_WORD:
            raise DecodeError("record runs past the end of the word")
        records.append(parse_record(nibbles[position:position + length]))
        position += length
    if not records:
        raise DecodeError("lane word without a record")
    return records


class Packer:

    def __init__(self, core):
        self.core = core
        self.open = []
        self.words = []

    def place(self, group):
        """Place the records of one group, each given as its nibbles."""
        length = sum(len(nibbles) for nibbles in group)
        assert 0 < length <= NIBBLES_PER_WORD
        if len(self.open) + length > NIBBLES_PER_WORD:
            self.close()
        for nibbles in group:
            self.open.extend(nibbles)

    def close(self):
        if self.open:
            self.words.append(lane_word(self.core, self.open))
            self.open = []

    def discard(self):
        self.open = []


# dictionary

class Dictionary:

    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = [False] * SETS
        self.mru = [0] * SETS
        self.ways = [[0, 0] for _ in range(SETS)]

    def read(self, index):
        if not self.valid[index]:
            return (0, 0)
        return tuple(self.ways[index])

    def look_up(self, index, value):
        """Return (way, way0): the hit way or None for a miss, and way 0 before any update."""
        way0, way1 = self.read(index)

        # a zero value on an unwritten set hits way 0 and writes nothing, so the set stays unwritten
        if value == way0:
            self.mru[index] = 0
            return 0, way0
        if value == way1:
            self.mru[index] = 1
            return 1, way0

        # the mru bit of a set whose valid bit is clear is always 0, so its first update lands in way 1
        victim = 1 - self.mru[index]
        if not self.valid[index]:
            self.ways[index] = [0, 0]
            self.valid[index] = True
        self.ways[index][victim] = value
        self.mru[index] = victim
        return None, way0


# configuration and accesses

@dataclass(frozen=True)
class Range:
    enable: bool = False
    base: int = 0
    limit: int = 0


@dataclass(frozen=True)
class LaneConfig:
    enable: bool = False
    trace_loads: bool = True
    trace_stores: bool = True
    ranges: tuple = (Range(), Range())

    @classmethod
    def from_registers(cls, core, control, filter_bits=0x30, ranges=((0, 0), (0, 0))):
        enable = bool(control & 1) and bool(control >> (8 + core) & 1)
        return cls(
            enable=enable,
            trace_loads=bool(filter_bits >> 4 & 1),
            trace_stores=bool(filter_bits >> 5 & 1),
            ranges=tuple(Range(bool(filter_bits >> number & 1), base, limit)
                         for number, (base, limit) in enumerate(ranges)),
        )

    def passes(self, access):
        if not (self.trace_stores if access.type else self.trace_loads):
            return False
        enabled = [entry for entry in self.ranges if entry.enable]
        if not enabled:
            return True
        return any(entry.base <= access.addr <= entry.limit for entry in enabled)


@dataclass(frozen=True)
class Access:
    type: int
    size: int
    pc: int
    addr: int
    data: int
    # lost at a full skid; has no effect on an access that is not traced
    dropped: bool = False
    # the skid holds no slot and the dictionary can issue in this access's cycle;
    # read only for a filtered access
    skid_empty: bool = True

    @property
    def value(self):
        return masked_value(self.size, self.data)

    @property
    def index(self):
        return set_index(self.pc, self.size)


@dataclass(frozen=True)
class LogEntry:
    record: object
    # access number of a hit, miss or restart; None for a count record
    number: object


# lane

class Lane:

    def __init__(self, core, config=LaneConfig(), first_number=0):
        self.core = core
        self.config = config
        self.table = Dictionary()
        self.packer = Packer(core)
        self.log = []
        self.groups = []
        self.values = []
        self._clear(first_number)

    def _clear(self, number):
        self.number = number % NUMBER_MODULUS
        self.drop_count = 0
        self.filter_count = 0
        self.restart_pending = self.config.enable
        self.traced = 0
        self.hits = 0
        self.drops = 0
        self.table.clear()

    @property
    def words(self):
        return self.packer.words

    @property
    def records(self):
        return [entry.record for entry in self.log]

    def _place(self, entries):
        if not entries:
            return
        nibbles = [entry.record.nibbles() for entry in entries]

        # only a restart with a miss of more than 18 nibbles is longer than a
        # word, and its two records then go as two groups
        if sum(len(part) for part in nibbles) > NIBBLES_PER_WORD:
            for entry in entries:
                self._place([entry])
            return

        self.log.extend(entries)
        self.groups.append(entries)
        self.packer.place(nibbles)

    def _take_counts(self):
        entries = []
        if self.drop_count:
            entries.append(LogEntry(DropRecord(self.drop_count), None))
        if self.filter_count:
            entries.append(LogEntry(FilterRecord(self.filter_count), None))
        self.drop_count = 0
        self.filter_count = 0
        return entries

    def _take_restart(self, number):
        self.table.clear()
        self.restart_pending = False
        self.drop_count = 0
        self.filter_count = 0
        return [LogEntry(RestartRecord(number), number)]

    def _request_restart(self):
        # requests that arrive while a restart waits give one record; the
        # counts are held until the restart leaves, which discards them, or a
        # disable cancels it, which sends them
        self.restart_pending = True

    def _filtered(self, number, skid_empty):
        # a cycle with a filtered access, an empty skid and a dictionary that can
        # issue is an idle issue slot for a waiting restart, which then accounts
        # for this access by its number
        if self.restart_pending:
            if skid_empty:
                self._place(self._take_restart((number + 1) % NUMBER_MODULUS))
            return

        # a pending drop count, or a filter count held at its maximum, leaves
        # with the filter count so far before this access is counted
        if skid_empty and (self.drop_count or self.filter_count == COUNT_MAX):
            self._place(self._take_counts())

        # an overflowing count wraps to zero
        if self.filter_count == COUNT_MAX:
            self.filter_count = 0
            self._request_restart()
            return
        # the filter count is held while filtered accesses keep arriving, and at
        # its maximum until the next traced access, idle issue slot or flush
        self.filter_count += 1

    # events

    def access(self, access):
        """Present one accepted access; return its access number."""
        number = self.number
        self.number = (number + 1) % NUMBER_MODULUS
        if not self.config.enable:
            return number

        # counts are held while a restart waits, and a count that would pass its
        # maximum turns into a restart that accounts for the access by its number
        if not self.config.passes(access):
            self._filtered(number, access.skid_empty)
            return number

        if access.dropped:
            self.drops = (self.drops + 1) % COUNTER_MODULUS
            if not self.restart_pending:
                if self.drop_count == COUNT_MAX:
                    self.drop_count = 0
                    self._request_restart()
                else:
                    self.drop_count += 1
            return number

        if self.restart_pending:
            group = self._take_restart(number)
        else:
            group = self._take_counts()

        value = access.value
        way, way0 = self.table.look_up(access.index, value)
        self.traced = (self.traced + 1) % COUNTER_MODULUS
        if way is None:
            record = MissRecord(value ^ way0)
        else:
            self.hits = (self.hits + 1) % COUNTER_MODULUS
            record = HitRecord(way)
        group.append(LogEntry(record, number))
        self._place(group)
        self.values.append((number, value))
        return number

    def flush(self):
        """Cycle without an access, with the skid empty and the dictionary able to issue: a waiting restart or the counts go out alone."""
        if not self.config.enable:
            return

        # a restart sent alone carries the number that the next access will get
        if self.restart_pending:
            self._place(self._take_restart(self.number))
        else:
            self._place(self._take_counts())

    def restart(self):
        """Restart requested by a sync word."""
        if self.config.enable:
            self._request_restart()

    def timeout(self):
        """The open word has held records for 32 core cycles."""
        self.packer.close()

    def configure(self, config):
        was_enabled = self.config.enable
        if was_enabled and not config.enable:
            # counts go out before the word closes, also those held while a
            # restart waits, and a waiting restart is dropped because enabling
            # again requests a new one
            self.restart_pending = False
            self._place(self._take_counts())
            self.packer.close()
        self.config = config
        if config.enable and not was_enabled:
            self._request_restart()

    def reset(self):
        """core_rst_n ends."""
        # closed words are kept and the open word is lost; which words the lane
        # really loses depends on output timing

        self.packer.discard()
        self._clear(0)

    def finish(self):
        self.flush()
        self.packer.close()

    def run(self, events):
        for event in events:
            if isinstance(event, Access):
                self.access(event)
            elif isinstance(event, LaneConfig):
                self.configure(event)
            elif event == "flush":
                self.flush()
            elif event == "restart":
                self.restart()
            elif event == "timeout":
                self.timeout()
            elif event == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown event {event!r}")
        return self


# output stage

class Cluster:

    def __init__(self, sync_interval=0):
        self.lanes = [Lane(core) for core in range(LANES)]
        self.sync_interval = sync_interval
        self.control = 0
        self.trace = []
        self.timestamp = 0
        self._taken = [0] * LANES
        self._pointer = 0
        self._since_sync = 0

    def configure(self, control, filter_bits=0x30, ranges=((0, 0), (0, 0))):
        rising = bool(control & 1) and not self.control & 1
        self.control = control
        for lane in self.lanes:
            lane.configure(LaneConfig.from_registers(lane.core, control, filter_bits, ranges))
        if rising:
            self.sync()

    def sync(self):
        self.trace.append(sync_word(self.timestamp))
        self._since_sync = 0
        for lane in self.lanes:
            lane.restart()

    def drain(self, limit=None):
        """Move closed lane words to the trace port in round-robin order."""
        moved = 0
        while limit is None or moved < limit:
            for offset in range(LANES):
                core = (self._pointer + offset) % LANES
                if self._taken[core] < len(self.lanes[core].words):
                    break
            else:
                return moved
            self.trace.append(self.lanes[core].words[self._taken[core]])
            self._taken[core] += 1
            self._pointer = (core + 1) % LANES
            moved += 1

            # the interval counts lane words since the last sync word of any cause
            self._since_sync += 1
            if self.control & 1 and self.sync_interval and self._since_sync >= self.sync_interval:
                self.sync()
        return moved


# decoder

@dataclass(frozen=True)
class Decoded:
    core: int
    number: int
    value: int
    way: object


@dataclass
class LaneMirror:
    table: Dictionary = field(default_factory=Dictionary)
    synchronized: bool = False
    next_number: int = 0
    drops: int = 0
    filtered: int = 0
    restarts: list = field(default_factory=list)


def sequence_lookup(accesses_by_core):
    """Lookup from per-core lists of (pc, size), indexed by access number."""
    def lookup(core, number):
        return accesses_by_core[core][number]
    return lookup


class Decoder:

    def __init__(self, lookup, start="restart", resync_at_sync=False):
        if start not in ("restart", "sync"):
            raise ValueError(start)
        self.lookup = lookup
        self.waiting_for_sync = start == "sync"

        # a sync word after trace_rst_n looks like any other, but the words lost in
        # the FIFO leave records before each lane's restart undecodable
        self.resync_at_sync = resync_at_sync
        self.lanes = [LaneMirror() for _ in range(LANES)]
        self.values = []
        self.timestamps = []

    def feed(self, word):
        tag = word_tag(word)
        if tag == SYNC_TAG:
            if word >> 64 & ((1 << 60) - 1):
                raise DecodeError("sync word with non-zero bits 123:64")
            self.timestamps.append(word & TIMESTAMP_MASK)
            if self.resync_at_sync and not self.waiting_for_sync:
                for mirror in self.lanes:
                    mirror.synchronized = False
            self.waiting_for_sync = False
            return
        if tag >= LANES:
            raise DecodeError(f"word with unknown tag {tag}")
        records = split_records(word)
        if self.waiting_for_sync:
            return
        for record in records:
            self._apply(tag, self.lanes[tag], record)

    def _apply(self, core, mirror, record):
        if isinstance(record, RestartRecord):
            mirror.table.clear()
            mirror.next_number = record.number
            mirror.synchronized = True
            mirror.restarts.append(record.number)
            return
        if not mirror.synchronized:
            return
        if isinstance(record, DropRecord):
            mirror.drops += record.count
            mirror.next_number = (mirror.next_number + record.count) % NUMBER_MODULUS
            return
        if isinstance(record, FilterRecord):
            mirror.filtered += record.count
            mirror.next_number = (mirror.next_number + record.count) % NUMBER_MODULUS
            return

        number = mirror.next_number
        pc, size = self.lookup(core, number)
        index = set_index(pc, size)
        way0, way1 = mirror.table.read(index)
        if isinstance(record, HitRecord):
            value = (way0, way1)[record.way]
        else:
            value = way0 ^ record.difference
        if value & ~SIZE_MASKS[size]:
            raise DecodeError(f"core {core} access {number}: value wider than its size")
        way, _ = mirror.table.look_up(index, value)
        expected = record.way if isinstance(record, HitRecord) else None
        if way != expected:
            raise DecodeError(f"core {core} access {number}: record disagrees with the mirror table")
        self.values.append(Decoded(core, number, value, way))
        mirror.next_number = (number + 1) % NUMBER_MODULUS

    def decode(self, words):
        for word in words:
            self.feed(word)
        return self.values
