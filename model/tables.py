from hashing import fdb_indexes, fdb_upper, sf_handles

TOD_MODULUS = 1 << 48

GREEN = 0
YELLOW = 1
RED = 2


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def tod_difference(later, earlier):
    # signed difference modulo 2^48, so a wrap of the time of day is harmless
    difference = (later - earlier) % TOD_MODULUS
    if difference >= TOD_MODULUS // 2:
        difference -= TOD_MODULUS
    return difference


class FdbEntry:
    __slots__ = ("upper", "port", "static", "age")

    def __init__(self, upper, port, static):
        self.upper = upper
        self.port = port
        self.static = static
        self.age = 0


class Fdb:
    """d-left table of two halves, each 512 rows of two ways.

    Keys, learning and aging follow "An Embedded Networking SoC for purely
    Ethernet MANs/WANs" (Orphanoudakis et al.), sections 3.1 and 4.3, with the
    d-left placement of the design.
    """

    ROWS = 1024

    def __init__(self):
        self.rows = [[None, None] for _ in range(self.ROWS)]

    def clear(self):
        for row in self.rows:
            row[0] = None
            row[1] = None

    def candidate_rows(self, key):
        index0, index1 = fdb_indexes(key)
        return index0, 512 + index1

    def matches(self, key):
        upper = fdb_upper(key)
        found = []
        for half, row in enumerate(self.candidate_rows(key)):
            for way in range(2):
                entry = self.rows[row][way]
                if entry is not None and entry.upper == upper:
                    found.append((half, row, way, entry))
        return found

    def lookup(self, key):
        found = self.matches(key)
        if not found:
            return None
        found.sort(key=lambda item: (not item[3].static, item[0], item[2]))
        return found[0][3].port

    def _insert(self, key, port, static, overwrite):
        row0, row1 = self.candidate_rows(key)
        used0 = sum(entry is not None for entry in self.rows[row0])
        used1 = sum(entry is not None for entry in self.rows[row1])
        row = row0 if used0 <= used1 else row1
        for way in range(2):
            if self.rows[row][way] is None:
                self.rows[row][way] = FdbEntry(fdb_upper(key), port, static)
                return True
        if not overwrite:
            return False

        # both rows full: replace the first learned entry
        for row in (row0, row1):
            for way in range(2):
                if not self.rows[row][way].static:
                    self.rows[row][way] = FdbEntry(fdb_upper(key), port, static)
                    return True
        return False

    def learn(self, key, port):
        found = self.matches(key)
        if found:
            entry = found[0][3]
            if not entry.static:
                entry.port = port
                entry.age = 0
            return True
        return self._insert(key, port, False, overwrite=False)

    def configure(self, key, port, static, valid):
        for _, row, way, _ in self.matches(key):
            self.rows[row][way] = None
        if valid:
            return self._insert(key, port, static, overwrite=True)
        return True

    def age_row(self, row):
        for way in range(2):
            entry = self.rows[row][way]
            if entry is None or entry.static:
                continue
            if entry.age == 3:
                self.rows[row][way] = None
            else:
                entry.age += 1

    def contents(self):
        stored = {}
        for row_number, row in enumerate(self.rows):
            for way, entry in enumerate(row):
                if entry is not None:
                    stored[(row_number, way)] = (entry.upper, entry.port, entry.static, entry.age)
        return stored

    def occupancy(self):
        return sum(entry is not None for row in self.rows for entry in row)


class StreamEntry:
    __slots__ = ("valid", "key", "meter_enable", "meter", "gate_enable", "gate", "max_size")

    def __init__(self, word):
        self.valid = field(word, 90, 90)
        self.key = field(word, 89, 27)
        self.meter_enable = field(word, 26, 26)
        self.meter = field(word, 25, 18)
        self.gate_enable = field(word, 17, 17)
        self.gate = field(word, 16, 14)
        self.max_size = field(word, 13, 0)


def stream_word(key, meter=None, gate=None, max_size=0):
    word = (1 << 90) | (key << 27) | max_size
    if meter is not None:
        word |= (1 << 26) | (meter << 18)
    if gate is not None:
        word |= (1 << 17) | (gate << 14)
    return word


class StreamFilter:
    def __init__(self):
        self.entries = [0] * 512

    def clear(self):
        self.entries = [0] * 512

    def write(self, handle, word):
        self.entries[handle] = word & ((1 << 91) - 1)

    def lookup(self, key):
        for handle in sf_handles(key):
            entry = StreamEntry(self.entries[handle])
            if entry.valid and entry.key == key:
                return handle, entry
        return None, None


def meter_parameters(cir, cbs, eir, ebs, coupling=False, enable=True):
    return (int(enable) << 65) | (int(coupling) << 64) | (cir << 48) | (cbs << 32) | (eir << 16) | ebs


def meter_state(timestamp, committed, excess):
    return (timestamp << 48) | (committed << 24) | excess


class Meters:
    """colour-blind dual token buckets of MEF 10.3, section 12, with 8.8 rates per 64 ns"""

    def __init__(self):
        self.parameters = [0] * 256
        self.state = [0] * 256

    def clear(self):
        self.parameters = [0] * 256
        self.state = [0] * 256

    def operate(self, meter, length, tod):
        parameters = self.parameters[meter]
        if not field(parameters, 65, 65):
            return GREEN
        coupling = field(parameters, 64, 64)
        cir = field(parameters, 63, 48)
        cbs = field(parameters, 47, 32)
        eir = field(parameters, 31, 16)
        ebs = field(parameters, 15, 0)

        state = self.state[meter]
        timestamp = field(state, 63, 48)
        committed = field(state, 47, 24)
        excess = field(state, 23, 0)

        now = (tod >> 6) & 0xFFFF
        elapsed = (now - timestamp) & 0xFFFF
        committed += elapsed * cir
        overflow = max(0, committed - (cbs << 8))
        committed = min(committed, cbs << 8)
        excess = min(excess + elapsed * eir + (overflow if coupling else 0), ebs << 8)

        tokens = length << 8
        if tokens <= committed:
            colour = GREEN
            committed -= tokens
        elif tokens <= excess:
            colour = YELLOW
            excess -= tokens
        else:
            colour = RED
        self.state[meter] = meter_state(now, committed, excess)
        return colour


class Vlans:
    def __init__(self):
        self.entries = [0] * 4096

    def clear(self):
        self.entries = [0] * 4096

    def lookup(self, vid):
        entry = self.entries[vid]
        return field(entry, 16, 16), field(entry, 15, 0)


def gate_entry(open_, interval, ipv=None):
    word = (int(open_) << 31) | interval
    if ipv is not None:
        word |= (1 << 30) | (ipv << 27)
    return word


class Gates:
    def __init__(self):
        self.lists = [0] * 256
        self.reset_registers()

    def reset_registers(self):
        self.control = [0] * 8
        self.base = [0] * 8

    def clear(self):
        self.lists = [0] * 256

    def state(self, gate, tod):
        """returns (open, ipv or None) at a time of day"""
        control = self.control[gate]
        if not field(control, 5, 5):
            return True, None
        elapsed = tod_difference(tod, self.base[gate])
        if elapsed < 0:
            return True, None
        last = field(control, 4, 0)
        entries = [self.lists[gate * 32 + index] for index in range(last + 1)]
        cycle = sum(field(entry, 26, 0) for entry in entries)
        if cycle == 0:
            raise ValueError("gate %d has an empty cycle" % gate)
        elapsed %= cycle
        for entry in entries:
            interval = field(entry, 26, 0)
            if elapsed < interval:
                ipv = field(entry, 29, 27) if field(entry, 30, 30) else None
                return bool(field(entry, 31, 31)), ipv
            elapsed -= interval
        raise AssertionError("gate walk")

    def next_change(self, gate, tod):
        """time of day of the next entry change after tod, or None"""
        control = self.control[gate]
        if not field(control, 5, 5):
            return None
        elapsed = tod_difference(tod, self.base[gate])
        if elapsed < 0:
            return tod - elapsed
        last = field(control, 4, 0)
        intervals = [field(self.lists[gate * 32 + index], 26, 0) for index in range(last + 1)]
        cycle = sum(intervals)
        position = elapsed % cycle
        for interval in intervals:
            if position < interval:
                return tod + (interval - position)
            position -= interval
        raise AssertionError("gate walk")
