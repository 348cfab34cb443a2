CTAG_TPID = 0x8100
CONFIG_ETHERTYPE = 0x88B5
IPV4_ETHERTYPE = 0x0800
MIN_FRAME_BYTES = 64

TABLE_FDB = 0
TABLE_SF = 1
TABLE_METER_PARAMETERS = 2
TABLE_METER_STATE = 3
TABLE_VLAN = 4
TABLE_GATE_LIST = 5
TABLE_PORT_REGISTER = 6
TABLE_GLOBAL = 7
TABLE_CLEAR = 8

GLOBAL_CONTROL = 0x0000
GLOBAL_AGING_STEP = 0x0001
GLOBAL_GATE_CONTROL = 0x0008
GLOBAL_GATE_BASE = 0x0010

BROADCAST = 0xFFFFFFFFFFFF


def is_group(mac):
    return (mac >> 40) & 1


def payload_byte(seed, index):
    return ((seed & 0xFF) + 7 * index + (index >> 8)) & 0xFF ^ (seed >> 8)


def tagged_w3(vid, pcp=0, payload=0):
    return (CTAG_TPID << 16) | (pcp << 13) | vid


def untagged_w3(ethertype=IPV4_ETHERTYPE, payload=0x4500):
    return (ethertype << 16) | payload


class Frame:
    """one frame as the MAC delivers it, with what the generator and model attach to it"""

    def __init__(self, length, da, sa, w3, body=(0, 0, 0, 0, 0), seed=0, error=False):
        self.length = length
        self.da = da
        self.sa = sa
        self.w3 = w3
        self.body = tuple(body)
        self.seed = seed
        self.error = error

        self.port = None
        self.index = None
        self.start = None
        self.rx_period = None
        self.core_period = None
        self.fate = "must"
        self.cut_by_core_reset = False
        self.queued = 0
        self.anchor = self
        self.offset = 0
        self.request = None
        self.group = 0
        self.latency = True
        self.figure = False
        self.note = ""

        self.windows = None
        self.descriptor = None
        self.descriptor_mask = None
        self.status = None
        self.status_mask = None

    def byte(self, index):
        if index < 6:
            return (self.da >> (8 * (5 - index))) & 0xFF
        if index < 12:
            return (self.sa >> (8 * (11 - index))) & 0xFF
        if index < 16:
            return (self.w3 >> (8 * (15 - index))) & 0xFF
        if index < 36:
            word = self.body[(index - 16) // 4]
            return (word >> (8 * (3 - (index - 16) % 4))) & 0xFF
        return payload_byte(self.seed, index)

    def data(self):
        return bytes(self.byte(index) for index in range(self.length))

    def rx_word_count(self):
        return (self.length + 7) // 8

    def tx_word_count(self):
        return (self.length + 3) // 4

    def rx_words(self):
        """(data, sop, eop, empty, error) for each 64-bit word; unused bytes are zero"""
        data = self.data()
        words = []
        count = self.rx_word_count()
        for number in range(count):
            chunk = data[8 * number:8 * number + 8]
            empty = 8 - len(chunk)
            value = int.from_bytes(chunk + bytes(empty), "big")
            last = number == count - 1
            words.append((value, number == 0, last, empty if last else 0, self.error and last))
        return words

    def tx_words(self):
        """(data, sop, eop, empty) for each 32-bit word at the east edge"""
        data = self.data()
        words = []
        count = self.tx_word_count()
        for number in range(count):
            chunk = data[4 * number:4 * number + 4]
            empty = 4 - len(chunk)
            last = number == count - 1
            words.append((int.from_bytes(chunk + bytes(empty), "big"), number == 0, last, empty if last else 0))
        return words

    def tagged(self):
        return self.length >= 14 and (self.w3 >> 16) == CTAG_TPID

    def ethertype(self):
        return self.w3 >> 16


def config_frame(table, address, data, length=64, error=False, da=0x0180C2000001, sa=0x020000000F00, seed=0):
    """one configuration command, carried in w4 to w8 of an untagged frame"""
    w4 = (table << 28) | address
    body = (w4, (data >> 96) & 0xFFFFFFFF, (data >> 64) & 0xFFFFFFFF, (data >> 32) & 0xFFFFFFFF, data & 0xFFFFFFFF)
    return Frame(length, da, sa, untagged_w3(CONFIG_ETHERTYPE, 0), body=body, seed=seed, error=error)
