import heapq
import math

from frames import CONFIG_ETHERTYPE, MIN_FRAME_BYTES, TABLE_CLEAR, TABLE_FDB, TABLE_GATE_LIST, TABLE_GLOBAL
from frames import TABLE_METER_PARAMETERS, TABLE_METER_STATE, TABLE_PORT_REGISTER, TABLE_SF, TABLE_VLAN, is_group
from hashing import fdb_key, sf_key
from tables import GREEN, RED, TOD_MODULUS, Fdb, Gates, Meters, StreamFilter, Vlans, field

REASON_NONE = 0
REASON_DISABLED = 1
REASON_NO_SLOT = 2
REASON_VLAN = 3
REASON_GATE = 4
REASON_NO_DESTINATION = 5
REASON_CONFIG = 6
REASON_LATE = 7

DESCRIPTOR_ALL = (1 << 33) - 1
DESCRIPTOR_DROP_FIELDS = (1 << 20) - 1
HANDLE_FIELD = 0x1FF << 21
REASON_FIELD = 7 << 17
STATUS_ALL = 0x1F

CLEAR_CYCLES = 2048
REQUEST_SPACING = 8


def descriptor(vector, drop, reason, hit, handle, priority):
    return vector | (drop << 16) | (reason << 17) | (hit << 20) | (handle << 21) | (priority << 30)


def status_word(colour, oversize, error, discard):
    return colour | (oversize << 2) | (error << 3) | (discard << 4)


def frame_windows(frame):
    """earliest and latest times (ns) of each table access a frame makes"""
    rx = frame.rx_period
    core = frame.core_period
    start = frame.start
    words = frame.rx_word_count()

    # the bench drives a word on a falling receive edge, up to a period after the frame's start time
    fifo = (rx / 2 + 2 * core, 3 * rx + (6 + frame.queued) * core)
    first = (start + fifo[0], start + fifo[1])
    last = (start + (words - 1) * rx + fifo[0] + core, start + (words - 1) * rx + fifo[1] + core)
    word3 = (start + rx + fifo[0] + core, start + rx + fifo[1] + core)
    lookup = (word3[0] + 3 * core, word3[1] + 24 * core)
    request = (max(last[0], lookup[0]) + core, max(last[1], first[1] + 28 * core) + 3 * core)
    return {
        "first": first,
        "last": last,
        "lookup": lookup,
        "meter": (request[0] + 2 * core, request[1] + 14 * core),
        "learn": (request[0] + 3 * core, request[1] + 40 * core),
        "config": (last[0] + 2 * core, last[1] + 40 * core),
        "clear": (CLEAR_CYCLES * core, (CLEAR_CYCLES + 120) * core),
        "done": last[1] + 36 * core,
    }


def request_verdict(earlier, later, resets):
    """whether a request for a later frame of a port would come too soon after one for an earlier frame:
    "spaced", "refused", or None when the phase of the clocks decides"""
    for kind, _, asserted, released in resets:
        if kind == "core" and earlier.start < asserted and later.start >= released:
            return "spaced"
    core = later.core_period
    rx = later.rx_period
    distance = later.start - earlier.start
    same_clocks = earlier.rx_period == rx and earlier.core_period == core
    if not same_clocks or (earlier.anchor is not later.anchor and (earlier.queued or later.queued)):
        first_early = frame_windows(earlier)["first"]
        first_late = frame_windows(later)["first"]
        low = (first_late[0] + rx - first_early[1] - earlier.rx_period) / core
        high = (first_late[1] + rx - first_early[0] - earlier.rx_period) / core
        if low >= REQUEST_SPACING:
            return "spaced"
        if high < REQUEST_SPACING - 1:
            return "refused"
        return None

    # both start on a falling receive edge in [start, start + rx), and a word leaves the fifo on the
    # first core edge after its write, or later by the cycles a frame may queue behind another, so the
    # two word 3 exits are k receive periods apart within a core cycle and the queueing
    if earlier.anchor is later.anchor:
        low_words = high_words = later.offset - earlier.offset
    else:
        low_words = math.floor(distance / rx - 1) + 1
        high_words = math.ceil(distance / rx + 1) - 1
    low = low_words * rx / core - 1 - earlier.queued
    high = high_words * rx / core + 1 + later.queued
    if low >= REQUEST_SPACING - 0.8:
        return "spaced"
    if high <= REQUEST_SPACING - 0.2:
        return "refused"
    return None


def assign_requests(frames, resets):
    """marks the frames of one port whose start-of-frame request is sent, refused for spacing, or unknown"""
    latest = []
    certain = False
    for frame in frames:
        if frame.length <= 12:
            frame.request = "none"
            continue
        verdicts = {request_verdict(earlier, frame, resets) for earlier in latest}
        if not certain:
            verdicts.add("spaced")
        if verdicts == {"refused"}:
            frame.request = "refused"
            continue
        frame.request = "sent" if verdicts == {"spaced"} else None
        if frame.request == "sent" and frame.fate == "must":
            latest = [frame]
            certain = True
        else:
            latest.append(frame)


class Variant:
    """one choice of every timing the bench cannot pin down"""

    def __init__(self, name, read="mid", write="mid", meter="mid", skew=0.0, uncertain=True, aging_row=0):
        self.name = name
        self.read = read
        self.write = write
        self.meter = meter
        self.skew = skew
        self.uncertain = uncertain
        self.aging_row = aging_row

    def pick(self, window, mode, port=0):
        low, high = window
        if mode == "low":
            value = low
        elif mode == "high":
            value = high
        else:
            value = (low + high) / 2
        return value + self.skew * port


class Block:
    def __init__(self, tod_start, variant):
        self.tod_start = tod_start
        self.variant = variant
        self.fdb = Fdb()
        self.streams = StreamFilter()
        self.meters = Meters()
        self.vlans = Vlans()
        self.gates = Gates()
        self.clear_until = float("-inf")
        self.ambiguities = []
        self.reset_registers()

    def reset_registers(self):
        self.forwarding = 0
        self.aging_step = 0
        self.next_visit = None
        self.scanner_row = 0
        self.gates.reset_registers()
        self.pvid = [1] * 4
        self.port_enable = [1] * 4
        self.learning = [1] * 4

    def tod(self, time):
        return (self.tod_start + int(time)) % TOD_MODULUS

    def note(self, frame, text):
        self.ambiguities.append("port %d frame %d: %s" % (frame.port, frame.index, text))

    def run(self, frames, resets):
        """frames carry windows; resets is a list of (kind, port, assert time, release time)"""
        self.resets = resets
        self.queue = []
        self.sequence = 0
        for frame in frames:
            frame.model = {}
            if frame.length > 12:
                self.schedule(self.variant.pick(frame.windows["lookup"], self.variant.read, frame.port), "lookup", frame)
            else:
                self.schedule(frame.windows["first"][0], "short", frame)
        for kind, port, asserted, released in resets:
            if kind == "core":
                self.schedule(asserted, "core_reset", None)

        while self.queue:
            time, _, kind, item = heapq.heappop(self.queue)
            self.age_until(time)
            getattr(self, "do_" + kind)(time, item)
        return frames

    def east(self, frames):
        """per port, the words, descriptor and status of every frame at the east edge"""
        result = [[] for _ in range(4)]
        for frame in frames:
            result[frame.port].append((frame.tx_words(), frame.model["descriptor"], frame.model["status"]))
        return result

    def tables(self):
        return {
            "fdb": self.fdb.contents(),
            "streams": {handle: word for handle, word in enumerate(self.streams.entries) if word},
            "meter parameters": {meter: word for meter, word in enumerate(self.meters.parameters) if word},
            "meter state": {meter: word for meter, word in enumerate(self.meters.state) if word},
            "vlans": {vid: word for vid, word in enumerate(self.vlans.entries) if word},
            "gate lists": {address: word for address, word in enumerate(self.gates.lists) if word},
        }

    def schedule(self, time, kind, item):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, kind, item))

    def uncertain(self, frame, window):
        """a table write is uncertain when its frame may be lost or a core reset can cut it off"""
        if frame.fate != "must":
            return True
        for kind, _, asserted, released in self.resets:
            if kind == "core" and window[0] <= released and window[1] >= asserted - 50.0:
                return True
        return False

    def applies(self, frame, window):
        if frame.fate == "lost":
            return False
        if self.uncertain(frame, window):
            return self.variant.uncertain
        return True

    def clearing(self, time):
        return time < self.clear_until

    def do_core_reset(self, time, item):
        if self.clearing(time):
            self.ambiguities.append("core reset during a clear")
        self.reset_registers()
        self.clear_until = float("-inf")

    def do_short(self, time, frame):
        frame.model["descriptor"] = descriptor(0, 1, REASON_NONE, 0, 0, 0)
        frame.model["status"] = status_word(GREEN, 0, int(frame.error), 1)

    def do_lookup(self, time, frame):
        port = frame.port
        tod = self.tod(time)
        tagged = frame.tagged()
        vid = frame.w3 & 0xFFF if tagged else self.pvid[port]
        pcp = (frame.w3 >> 13) & 7 if tagged else 0
        config = port == 0 and frame.length >= 14 and frame.ethertype() == CONFIG_ETHERTYPE

        if frame.request == "refused":
            if config:
                self.note(frame, "configuration frame refused its request")
            frame.model["descriptor"] = descriptor(0, 1, REASON_NO_SLOT, 0, 0, 0)
            frame.model["status"] = status_word(GREEN, 0, int(frame.error), int(frame.length < MIN_FRAME_BYTES))
            return

        handle, entry = self.streams.lookup(sf_key(frame.da, vid, pcp))
        gate_open, ipv = True, None
        if entry is not None and entry.gate_enable:
            gate_open, ipv = self.gates.state(entry.gate, tod)
        priority = ipv if ipv is not None else pcp

        vector = 0
        if config:
            reason = REASON_CONFIG
        elif not self.port_enable[port]:
            reason = REASON_DISABLED
        elif not self.forwarding or self.clearing(time):
            reason = REASON_DISABLED
        else:
            valid, member = self.vlans.lookup(vid)
            if not valid or not (member >> port) & 1:
                reason = REASON_VLAN
            elif not gate_open:
                reason = REASON_GATE
            else:
                destination = self.fdb.lookup(fdb_key(vid, frame.da))
                vector = member if destination is None else member & (1 << destination)
                vector &= ~(1 << port) & 0xFFFF
                reason = REASON_NONE if vector else REASON_NO_DESTINATION
        drop = int(reason != REASON_NONE)
        if drop:
            vector = 0

        hit = int(entry is not None)
        frame.model["descriptor"] = descriptor(vector, drop, reason, hit, handle or 0, priority)
        frame.model["vid"] = vid
        frame.model["config"] = config
        frame.model["learning"] = self.learning[port] and self.port_enable[port]
        frame.model["meter"] = entry.meter if hit and entry.meter_enable else None
        frame.model["max_size"] = entry.max_size if hit else 0
        if drop and frame.length >= MIN_FRAME_BYTES and frame.model["meter"] is not None:
            self.note(frame, "dropped frame of a metered stream")
        if drop and frame.model["max_size"] and frame.length > frame.model["max_size"]:
            self.note(frame, "dropped frame over its stream's maximum size")

        self.schedule(self.variant.pick(frame.windows["meter"], self.variant.meter, port), "end", frame)

    def do_end(self, time, frame):
        port = frame.port
        runt = frame.length < MIN_FRAME_BYTES
        colour = GREEN
        if not runt and frame.model["meter"] is not None:
            if not self.applies(frame, frame.windows["meter"]):
                saved = self.meters.state[frame.model["meter"]]
                colour = self.meters.operate(frame.model["meter"], frame.length, self.tod(time))
                self.meters.state[frame.model["meter"]] = saved
            else:
                colour = self.meters.operate(frame.model["meter"], frame.length, self.tod(time))
        maximum = frame.model["max_size"]
        oversize = int(bool(maximum) and frame.length > maximum)
        discard = int(runt or colour == RED or bool(oversize))
        frame.model["status"] = status_word(colour, oversize, int(frame.error), discard)

        learn = (frame.model["learning"] and not frame.error and not runt
                 and not is_group(frame.sa) and not frame.model["config"])
        if learn and self.applies(frame, frame.windows["learn"]):
            self.schedule(self.variant.pick(frame.windows["learn"], self.variant.write, port), "learn", frame)

        if frame.model["config"] and frame.length == MIN_FRAME_BYTES and not frame.error:
            if self.applies(frame, frame.windows["config"]):
                self.schedule(self.variant.pick(frame.windows["config"], self.variant.write, port), "config", frame)

    def do_learn(self, time, frame):
        if not self.forwarding or self.clearing(time):
            return
        self.fdb.learn(fdb_key(frame.model["vid"], frame.sa), frame.port)

    def do_config(self, time, frame):
        if self.clearing(time):
            return
        table = frame.body[0] >> 28
        address = frame.body[0] & 0xFFFF
        data = (frame.body[1] << 96) | (frame.body[2] << 64) | (frame.body[3] << 32) | frame.body[4]

        if table == TABLE_FDB:
            self.fdb.configure(data & ((1 << 60) - 1), field(data, 63, 60), field(data, 64, 64), field(data, 65, 65))
        elif table == TABLE_SF:
            self.streams.write(address & 0x1FF, data)
        elif table == TABLE_METER_PARAMETERS:
            self.meters.parameters[address & 0xFF] = data
        elif table == TABLE_METER_STATE:
            self.meters.state[address & 0xFF] = data & ((1 << 64) - 1)
        elif table == TABLE_VLAN:
            self.vlans.entries[address & 0xFFF] = data & 0x1FFFF
        elif table == TABLE_GATE_LIST:
            self.gates.lists[address & 0xFF] = data & 0xFFFFFFFF
        elif table == TABLE_PORT_REGISTER:
            port = (address >> 1) & 3
            if address & 1:
                self.port_enable[port] = data & 1
                self.learning[port] = (data >> 1) & 1
            else:
                self.pvid[port] = data & 0xFFF
        elif table == TABLE_GLOBAL:
            self.write_global(time, address, data, frame)
        elif table == TABLE_CLEAR:
            self.fdb.clear()
            self.streams.clear()
            self.meters.clear()
            self.vlans.clear()
            self.gates.clear()
            mode = self.variant.write
            self.clear_until = time + self.variant.pick(frame.windows["clear"], mode)

    def write_global(self, time, address, data, frame):
        if address == 0x0000:
            self.forwarding = data & 1
        elif address == 0x0001:
            step = data & 0xFFFFFFFF
            if step and not self.aging_step:
                self.scanner_row = self.variant.aging_row
                self.next_visit = time + step
            elif not step:
                self.next_visit = None
            self.aging_step = step
        elif 0x0008 <= address < 0x0010:
            self.gates.control[address - 0x0008] = data & 0x3F
        elif 0x0010 <= address < 0x0018:
            self.gates.base[address - 0x0010] = data & (TOD_MODULUS - 1)

    def age_until(self, time):
        while self.next_visit is not None and self.next_visit <= time:
            self.fdb.age_row(self.scanner_row)
            self.scanner_row = (self.scanner_row + 1) % Fdb.ROWS
            self.next_visit += self.aging_step
