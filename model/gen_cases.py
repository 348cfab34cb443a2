import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from block import DESCRIPTOR_DROP_FIELDS, REASON_FIELD, assign_requests, frame_windows
from frames import BROADCAST, CONFIG_ETHERTYPE, TABLE_GATE_LIST
from hashing import FDB_POLY, FDB_UPPER_BITS, crc, fdb_indexes, fdb_key, sf_handles, sf_key
from schedule import FLAG_FIGURE, RX_PERIOD, GenerationError, Run
from tables import Fdb, gate_entry, meter_parameters, meter_state, stream_word

TOD_WRAP = 1 << 48


def crc_pair(upper):
    return (crc(upper, FDB_UPPER_BITS, FDB_POLY[0], 9), crc(upper, FDB_UPPER_BITS, FDB_POLY[1], 9))


def station_with_rows(run, vid, index0=None, index1=None):
    """a unicast address whose key lands in the given rows; the low nine key bits set one half's row"""
    while True:
        high = run.rng.getrandbits(39) & ~(1 << 31)
        upper = (vid << 39) | high
        crc0, crc1 = crc_pair(upper)
        if index0 is not None and index1 is not None:
            if crc0 ^ crc1 != index0 ^ index1:
                continue
            low = index0 ^ crc0
        elif index0 is not None:
            low = index0 ^ crc0
        elif index1 is not None:
            low = index1 ^ crc1
        else:
            low = run.rng.getrandbits(9)
        mac = (high << 9) | low
        if mac not in run.used_macs:
            return run.claim(mac)


def stations(run, count, ports=range(4)):
    return {port: [run.mac() for _ in range(count)] for port in ports}


def mixed_length(rng, longest=1518):
    choice = rng.random()
    if choice < 0.3:
        return 64
    if choice < 0.6 or longest < 512:
        return rng.randint(65, min(511, longest))
    return rng.randint(512, longest)


def others(port):
    return [other for other in range(4) if other != port]


def traffic(run, port, known, count, vid=None, longest=1518, gap=2, extra=None):
    """a stream of ordinary frames from one port's own stations"""
    rng = run.rng
    sources = known[port]
    for _ in range(count):
        length = mixed_length(rng, longest)
        sa = rng.choice(sources)
        choice = rng.random()
        error = False
        if choice < 0.55:
            da = rng.choice(known[rng.choice(others(port))])
        elif choice < 0.65:
            da = run.mac()
        elif choice < 0.75:
            da = BROADCAST
        elif choice < 0.80:
            da = run.mac(group=True)
        elif choice < 0.85:
            da = rng.choice(known[port])
        elif choice < 0.88:
            da = rng.choice(known[rng.choice(others(port))])
            error = True
        else:
            da = rng.choice(known[rng.choice(others(port))])
            if extra is not None:
                frame = extra(port)
                if frame is not None:
                    run.send(port, frame, gap=gap)
                    continue
        run.send(port, run.frame(length, da, sa, vid=vid, error=error), gap=gap)


def workload():
    run = Run("workload", seed=101)
    run.setup(vlans=((1, 0x00FF), (100, 0x000F)))
    known = stations(run, 6)

    # one metered stream per port, tagged, with its own priority
    streams = {}
    for port in range(4):
        da = known[(port + 1) % 4][0]
        key = sf_key(da, 100, port + 1)
        run.meter(200 + port, meter_parameters(0, 1500, 0, 1000), meter_state(0, 1500 << 8, 1000 << 8))
        last = run.stream(sf_handles(key)[port % 4], stream_word(key, meter=200 + port, max_size=1500))
        streams[port] = da
    run.settle(last)

    run.learn_stations(known)
    run.learn_stations(known, vid=100)

    def stream_frame(port):
        if run.rng.random() < 0.5:
            return None
        length = mixed_length(run.rng, 1500)
        return run.frame(length, streams[port], run.rng.choice(known[port]), vid=100, pcp=port + 1)

    run.align()
    for port in range(4):
        traffic(run, port, known, 90, extra=stream_frame)
    return run


def saturation():
    run = Run("saturation", seed=102)
    run.setup()
    known = stations(run, 4)
    run.learn_stations(known)
    for port in range(4):
        traffic(run, port, known, 6, longest=300)
    run.quiesce()

    # faster than one word every two core cycles
    run.set_rx_period((1.200, 1.201, 1.199, 1.202))
    run.flags |= FLAG_FIGURE
    start = run.align()
    count = 240
    for port in range(4):
        for number in range(count):
            da = known[(port + 1 + number % 3) % 4][number % 4]
            frame = run.frame(64, da, known[port][number % 4])
            frame.fate = "may_any"
            frame.figure = True
            frame.latency = False
            frame.queued = 20
            run.send(port, frame, gap=0)
    run.idle_until(start + count * 16 * run.core_period() + 400.0)
    run.set_rx_period(RX_PERIOD["25g"])
    for port in range(4):
        traffic(run, port, known, 8, longest=400)
    return run


def bank_stations(run, count, bank0, bank1, vid=1):
    """addresses whose keys fall in one FDB bank of each half"""
    result = []
    while len(result) < count:
        mac = run.mac()
        index0, index1 = fdb_indexes(fdb_key(vid, mac))
        if index0 >> 8 == bank0 and index1 >> 8 == bank1:
            result.append(mac)
    return result


def one_bank_rounds(run, known, banked, rounds, length=64):
    for number in range(rounds):
        run.align(extra=40.0)
        for port in range(4):
            destination = (port + 1 + number % 3) % 4
            da = banked[destination][number % len(banked[destination])]
            frame = run.frame(length, da, known[port][0])
            frame.note = "one bank"
            run.send(port, frame)


def rate10g():
    run = Run("rate10g", seed=103, rate="10g")
    run.setup(vlans=((1, 0x00FF), (30, 0x000F)))
    known = stations(run, 4)
    banked = {port: bank_stations(run, 3, 1, 0) for port in range(4)}
    run.learn_stations({port: known[port] + banked[port] for port in range(4)})
    run.learn_stations(known, vid=30)
    for port in range(4):
        traffic(run, port, known, 14, longest=700)
    one_bank_rounds(run, known, banked, 10)
    for port in range(4):
        traffic(run, port, known, 10, vid=30, longest=500)
    for port in range(4):
        for length in (1, 7, 12, 13, 40, 63):
            run.send(port, run.frame(length, known[(port + 1) % 4][0], known[port][1]))
    one_bank_rounds(run, known, banked, 6, length=128)
    return run


def contention():
    run = Run("contention", seed=104)
    run.setup(vlans=((1, 0x00FF), (40, 0x0003)))
    known = stations(run, 4)
    banked = {port: bank_stations(run, 3, 0, 1) for port in range(4)}

    # a size limit on one destination of each port
    limited = {}
    for port in range(4):
        da = known[(port + 1) % 4][1]
        key = sf_key(da, 1, 0)
        last = run.stream(sf_handles(key)[2], stream_word(key, max_size=500))
        limited[port] = da

    # a meter that passes four minimum frames green, on a destination of each port; port 0's is meter 0,
    # the number every frame without a meter carries
    metered = {}
    for port in range(4):
        da = run.mac()
        key = sf_key(da, 1, 0)
        if sf_handles(key)[0] in [sf_handles(sf_key(other, 1, 0))[0] for other in metered.values()]:
            raise GenerationError("contention: two metered streams share a row")
        meter = 20 + port if port else 0
        run.meter(meter, meter_parameters(0, 300, 0, 0), meter_state(0, 300 << 8, 0))
        last = run.stream(sf_handles(key)[0], stream_word(key, meter=meter))
        metered[port] = da
    run.settle(last)
    run.learn_stations({port: known[port] + banked[port] for port in range(4)})

    # runts, errors, limits and minimum frames, all ports at once
    run.align()
    for port in range(4):
        items = [("runt", length) for length in range(1, 64)]
        items += [("minimum", 64)] * 24 + [("error", 0)] * 12 + [("over", 0)] * 8 + [("limit", 500)] * 4
        items += [("vlan", 0)] * 4 + [("own", 0)] * 4
        run.rng.shuffle(items)
        sa = known[port][0]
        for kind, length in items:
            da = run.rng.choice(known[(port + 1 + run.rng.randrange(3)) % 4][2:])
            if kind == "runt":
                frame = run.frame(length, da, sa)
            elif kind == "minimum":
                frame = run.frame(64, da, sa)
            elif kind == "error":
                frame = run.frame(run.rng.choice((64, 65, 100, 333, 1518)), da, sa, error=True)
            elif kind == "over":
                frame = run.frame(run.rng.randint(501, 900), limited[port], sa)
            elif kind == "limit":
                frame = run.frame(500, limited[port], sa)
            elif kind == "vlan":
                frame = run.frame(80, da, sa, vid=40 if port >= 2 else 41)
            else:
                frame = run.frame(70, known[port][1], sa)
            frame.note = kind
            run.send(port, frame, gap=1)

    # back-to-back runts at 25G, where a frame that starts two receive words (six core cycles) after
    # one that made a request is refused its own; s sent, r refused, - too short to ask; one chain
    # takes a slot every three cycles for 35, more than there are slots, and the last ones put a
    # frame that asks in each slot with a short frame behind it
    chains = (((14, 14), "sr"), ((16, 64), "sr"), ((13, 9, 15), "s-s"), ((14, 14, 14), "srs"),
              ((20, 14, 14), "ssr"), ((31, 13), "ss"), ((8, 14, 30), "-sr"), ((12, 16, 24), "-sr"),
              ((16, 8, 16), "s-s"), ((24, 17, 21), "sss"), ((15, 16), "sr"), ((8,) * 16, "-" * 16))
    chains += tuple(((8,) * shorts + (16, 8), "-" * shorts + "s-") for shorts in range(6))
    unlearned = {}
    expected = {}
    run.align(extra=100.0)
    for port in range(4):
        for lengths, outcome in chains:
            for number, length in enumerate(lengths):
                da = run.rng.choice(known[(port + 1 + run.rng.randrange(3)) % 4][2:])
                if length == 64:
                    unlearned[port] = run.mac()
                    frame = run.frame(64, metered[port], unlearned[port])
                else:
                    frame = run.frame(length, da, known[port][0])
                frame.note = "runt chain %s" % (lengths,)
                run.send(port, frame, gap=20 if number == len(lengths) - 1 else 0, chain=number > 0)
                expected[frame] = {"s": "sent", "r": "refused", "-": "none"}[outcome[number]]
    for port in range(4):
        assign_requests(run.ports[port], run.resets)
    for frame, request in expected.items():
        if frame.request != request:
            raise GenerationError("contention: %s frame %d of port %d is %s, not %s" % (
                frame.note, frame.index, frame.port, frame.request, request))

    # new stations learned from every slot, and not metered
    slotted = {port: [] for port in range(4)}
    for port in range(4):
        for shorts in range(6):
            for number in range(shorts):
                run.send(port, run.frame(8, known[(port + 1) % 4][0], known[port][1]), gap=0, chain=number > 0)
            slotted[port].append(run.mac())
            run.send(port, run.frame(64, known[(port + 1) % 4][0], slotted[port][-1]), gap=20, chain=shorts > 0)
    run.idle_until(run.now() + 300.0)
    for port in range(4):
        for mac in slotted[(port + 2) % 4]:
            run.send(port, run.frame(64, mac, known[port][0]))

    # the refused minimum frame was neither metered nor learned; metered frames behind up to three
    # frames too short to ask for a lookup take every slot in turn
    for port in range(4):
        for shorts in range(4):
            for number in range(shorts):
                run.send(port, run.frame(8, metered[port], known[port][1]), gap=0, chain=number > 0)
            run.send(port, run.frame(64, metered[port], known[port][1]), gap=20, chain=shorts > 0)
        run.send(port, run.frame(64, metered[port], known[port][1]))
        run.send(port, run.frame(64, unlearned[(port + 1) % 4], known[port][1]))

    one_bank_rounds(run, known, banked, 12)
    one_bank_rounds(run, known, banked, 4, length=200)

    # new sources in pairs of back-to-back frames from MACs as fast as the fifo's reader, so that the
    # second frame's header has passed before the first frame's response arrives
    run.set_rx_period((1.600, 1.601, 1.599, 1.602))
    sources = {port: [] for port in range(4)}
    for number in range(6):
        run.align(extra=60.0)
        for port in range(4):
            for second in (False, True):
                sources[port].append(run.mac())
                frame = run.frame(64, known[(port + 1 + number) % 4][2], sources[port][-1])
                frame.latency = False
                frame.queued = 4 if second else 0
                run.send(port, frame, gap=0, chain=second)
    run.set_rx_period(RX_PERIOD["25g"])
    run.idle_until(run.now() + 300.0)
    for port in range(4):
        for mac in sources[(port + 1) % 4]:
            run.send(port, run.frame(64, mac, known[port][0]))
    return run


def reset_core():
    run = Run("reset_core", seed=105)
    run.setup(vlans=((1, 0x00FF), (50, 0x000F)))
    known = stations(run, 5)
    run.learn_stations(known)
    run.learn_stations(known, vid=50)
    for port in range(4):
        traffic(run, port, known, 10, longest=600)

    # new stations sharing a row with learned ones, learned as the reset comes
    start = run.align(extra=50.0)
    asserted = start + 300.0
    for port in (1, 2, 3):
        number = 0
        while run.ends_before(port, 64, asserted + 5.0):
            index0, _ = fdb_indexes(fdb_key(1, known[port][number % 5]))
            run.send(port, run.frame(64, BROADCAST, station_with_rows(run, 1, index0=index0)))
            number += 1
    number = 0
    while run.ends_before(0, 64, asserted + 5.0):
        index0, _ = fdb_indexes(fdb_key(1, known[number % 4][0]))
        run.fdb_entry(fdb_key(1, station_with_rows(run, 1, index0=index0)), 6)
        number += 1
    released = run.core_reset(asserted)

    # every port starts a frame in the first receive cycle after release
    run.idle_until(released)
    for port in range(4):
        frame = run.frame(64, known[(port + 1) % 4][0], known[port][0])
        frame.note = "after reset"
        run.send(port, frame, at=released)
    run.idle_until(released + 400.0)
    run.settle(run.forwarding(True))

    # every older station still answers
    for port in range(4):
        for destination in others(port):
            for mac in known[destination]:
                run.send(port, run.frame(64, mac, known[port][0]))
                run.send(port, run.frame(64, mac, known[port][1], vid=50))
    for port in range(4):
        traffic(run, port, known, 8, longest=400)

    # a second reset while every port outruns the core, so that it finds the delay lines full
    run.set_rx_period((1.200, 1.201, 1.199, 1.202))
    start = run.align()
    for port in range(4):
        for number in range(16):
            frame = run.frame(64, known[(port + 1) % 4][number % 5], known[port][number % 5])
            frame.fate = "may_any"
            frame.latency = False
            frame.queued = 20
            run.send(port, frame, gap=0)
    run.core_reset(start + 120.0)
    run.set_rx_period(RX_PERIOD["25g"])
    run.settle(run.forwarding(True))
    for port in range(4):
        traffic(run, port, known, 6, longest=300)
    return run


def reset_rx():
    run = Run("reset_rx", seed=106)
    run.setup()
    known = stations(run, 5)
    run.learn_stations(known)
    start = run.align(extra=100.0)

    plan = [(port, start + 600.0 + 900.0 * port) for port in range(4)]
    for port, asserted in plan:
        released = asserted + 40.0

        # traffic up to a frame that straddles the reset
        while True:
            length = run.rng.randint(64, 200)
            if not run.ends_before(port, length, asserted - 20.0):
                break
            run.send(port, run.frame(length, run.rng.choice(known[(port + 1) % 4]), run.rng.choice(known[port])))
        if port == 0:
            # cut by the reset, so its command must never apply
            run.global_register(0x0000, 0, gap=0, at=asserted - 8.0)
        else:
            run.send(port, run.frame(100, known[(port + 2) % 4][0], known[port][1]), at=asserted - 10.0)
        run.rx_reset(port, asserted)
        run.idle_until(released, [port])
        frame = run.frame(64, known[(port + 1) % 4][1], known[port][0])
        frame.note = "after reset"
        run.send(port, frame, at=released)

    # other ports run on throughout
    end = plan[-1][1] + 600.0
    for port in range(4):
        while run.cursor[port] < end:
            run.send(port, run.frame(run.rng.randint(64, 300), run.rng.choice(known[(port + 1) % 4]),
                                     run.rng.choice(known[port])))
    run.quiesce()
    for port in range(4):
        traffic(run, port, known, 6, longest=300)
    return run


def fdb():
    step = 2
    run = Run("fdb", seed=107)
    run.setup(vlans=((1, 0x00FF), (2, 0x00FF)))
    anchors = {port: [run.mac()] for port in range(4)}
    run.learn_stations(anchors)

    # stations that differ only in the bits the row index carries
    base = station_with_rows(run, 1)
    twins = []
    for low in run.rng.sample(range(512), 8):
        mac = (base & ~0x1FF) | low
        if mac != base:
            twins.append(run.claim(mac))
    for number, mac in enumerate(twins):
        run.send(1 + number % 3, run.frame(64, BROADCAST, mac), gap=6)
    run.send(1, run.frame(64, BROADCAST, base, vid=2), gap=6)
    run.idle_until(run.now() + 200.0)
    for mac in twins:
        run.send(0, run.frame(64, mac, anchors[0][0]))
    run.send(0, run.frame(64, base, anchors[0][0]))
    run.send(0, run.frame(64, base, anchors[0][0], vid=2))

    # a learned station made static on another port, in the other half
    target = station_with_rows(run, 1)
    row0, row1 = fdb_indexes(fdb_key(1, target))
    partner = station_with_rows(run, 1, index0=row0)
    _, partner_row1 = fdb_indexes(fdb_key(1, partner))
    filler = station_with_rows(run, 1, index1=partner_row1)
    filler_row0, _ = fdb_indexes(fdb_key(1, filler))
    neighbour = station_with_rows(run, 1, index0=filler_row0)
    check = Fdb()
    for port, mac in ((1, neighbour), (2, filler), (1, target), (3, partner)):
        check.learn(fdb_key(1, mac), port)
        run.send(port, run.frame(64, BROADCAST, mac), gap=4)
        run.idle_until(run.now() + 150.0)
    before = [half for half, _, _, _ in check.matches(fdb_key(1, target))]
    check.configure(fdb_key(1, target), 5, True, True)
    after = [half for half, _, _, _ in check.matches(fdb_key(1, target))]
    if before != [0] or after != [1]:
        raise GenerationError("fdb: the static entry does not move to the other half (%s, %s)" % (before, after))
    run.send(2, run.frame(64, target, anchors[2][0]))
    run.settle(run.fdb_entry(fdb_key(1, target), 5))
    run.send(2, run.frame(64, target, anchors[2][0]))
    run.send(3, run.frame(64, BROADCAST, target))
    run.idle_until(run.now() + 150.0)
    run.send(2, run.frame(64, target, anchors[2][0]))
    run.send(0, run.frame(64, target, anchors[0][0]))
    run.settle(run.fdb_entry(fdb_key(1, target), 5, valid=False))
    run.send(2, run.frame(64, target, anchors[2][0]))
    run.send(1, run.frame(64, BROADCAST, target))
    run.idle_until(run.now() + 150.0)
    run.send(2, run.frame(64, target, anchors[2][0]))
    for mac in (neighbour, filler, partner):
        run.send(0, run.frame(64, mac, anchors[0][0]))

    # a move, and ports with learning or forwarding off
    mover = run.mac()
    run.send(1, run.frame(64, BROADCAST, mover))
    run.idle_until(run.now() + 150.0)
    run.send(0, run.frame(64, mover, anchors[0][0]))
    run.send(2, run.frame(100, BROADCAST, mover))
    run.idle_until(run.now() + 150.0)
    run.send(0, run.frame(64, mover, anchors[0][0]))
    quiet = run.mac()
    run.settle(run.port_register(3, 1, 0x1))
    run.send(3, run.frame(64, BROADCAST, quiet))
    run.idle_until(run.now() + 150.0)
    run.send(0, run.frame(64, quiet, anchors[0][0]))
    run.settle(run.port_register(3, 1, 0x3))
    run.settle(run.port_register(2, 1, 0x2))
    dropped = run.mac()
    run.send(2, run.frame(64, anchors[1][0], dropped))
    run.idle_until(run.now() + 150.0)
    run.send(0, run.frame(64, dropped, anchors[0][0]))
    run.settle(run.port_register(2, 1, 0x3))

    # full rows: a learn is dropped, static writes replace learned entries until all four are static
    packed = station_with_rows(run, 1)
    row0, row1 = fdb_indexes(fdb_key(1, packed))
    packed = [packed] + [station_with_rows(run, 1, index0=row0, index1=row1) for _ in range(9)]
    for number, mac in enumerate(packed[:5]):
        run.send(1 + number % 3, run.frame(64, BROADCAST, mac), gap=4)
        run.idle_until(run.now() + 150.0)
    for number, mac in enumerate(packed[5:]):
        run.settle(run.fdb_entry(fdb_key(1, mac), 4 + number))
    for mac in packed:
        run.send(0, run.frame(64, mac, anchors[0][0]))

    # no learning from group addresses, errored frames or runts
    group_source = run.mac(group=True)
    errored_source = run.mac()
    short_source = run.mac()
    run.send(1, run.frame(64, BROADCAST, group_source))
    run.send(2, run.frame(200, BROADCAST, errored_source, error=True))
    run.send(3, run.frame(63, BROADCAST, short_source))
    run.idle_until(run.now() + 150.0)
    for mac in (group_source, errored_source, short_source):
        run.send(0, run.frame(64, mac, anchors[0][0]))

    # learning at line rate on all ports, two new stations into one row
    shared = station_with_rows(run, 1)
    row0, row1 = fdb_indexes(fdb_key(1, shared))
    same_rows = [station_with_rows(run, 1, index0=row0, index1=row1) for _ in range(3)]
    first, second = shared, same_rows[0]
    check = Fdb()
    for port, mac in ((1, first), (2, second), (1, same_rows[1]), (2, same_rows[2])):
        check.learn(fdb_key(1, mac), port)
    if sorted((half, way) for mac in same_rows[1:] for half, _, way, _ in check.matches(fdb_key(1, mac))) != [(0, 1), (1, 1)]:
        raise GenerationError("fdb: the two new stations do not share one free way in each half")
    run.send(1, run.frame(64, BROADCAST, first))
    run.idle_until(run.now() + 150.0)
    run.send(2, run.frame(64, BROADCAST, second))
    run.idle_until(run.now() + 150.0)
    learned = {port: [] for port in range(4)}
    run.align()
    for number in range(48):
        for port in range(4):
            if number == 20 and port in (1, 2):
                mac = same_rows[port]
            else:
                mac = run.mac()
            learned[port].append(mac)
            run.send(port, run.frame(64, anchors[(port + 1) % 4][0], mac), gap=0)
    run.idle_until(run.now() + 300.0)
    for port in range(4):
        for mac in learned[(port + 1) % 4] + learned[(port + 2) % 4][:16]:
            run.send(port, run.frame(64, mac, anchors[port][0]))
    for port in range(4):
        run.send(port, run.frame(64, first, anchors[port][0]))
        run.send(port, run.frame(64, second, anchors[port][0]))
    run.quiesce()

    # aging, learning and configuration meeting on one row
    run.aging_rows = (0, 256, 512, 768, 128, 640)
    enabled = run.settle(run.global_register(0x0001, step))
    period = 1024 * step
    crowd = station_with_rows(run, 1)
    row0, row1 = fdb_indexes(fdb_key(1, crowd))
    crowd = [crowd] + [station_with_rows(run, 1, index0=row0, index1=row1) for _ in range(2)]
    static = station_with_rows(run, 1, index0=row0, index1=row1)
    run.idle_until(enabled + 200.0)
    begin = run.align()
    toggles = 0
    while run.now([1, 2, 3]) < begin + 1.1 * period:
        for port in (1, 2, 3):
            run.send(port, run.frame(64, anchors[0][0], crowd[port - 1]), gap=1)
        if run.cursor[0] < run.now([1, 2, 3]):
            run.fdb_entry(fdb_key(1, static), 5 + toggles % 2, valid=toggles % 3 != 2, gap=1)
            toggles += 1
    last_static = run.fdb_entry(fdb_key(1, static), 7, gap=1)
    run.settle(last_static)
    refreshed = run.align(extra=100.0)
    for port in range(4):
        for mac in crowd + [static]:
            run.send(port, run.frame(64, mac, anchors[port][0]))

    # lifetime: gone after four visits, kept while refreshed
    run.send(2, run.frame(64, anchors[0][0], crowd[1]))
    refresh = run.now() + 3000.0
    run.idle_until(refreshed + 3 * period - 600.0)
    for mac in crowd + [static]:
        run.send(0, run.frame(64, mac, anchors[0][0]))
    run.idle_until(refresh)
    run.send(2, run.frame(64, anchors[0][0], crowd[1]))
    run.idle_until(refreshed + 4 * period + 500.0)
    for mac in crowd + [static]:
        run.send(0, run.frame(64, mac, anchors[0][0]))
    return run


def placement(keys):
    """host placement of streams: a matching of keys to their four candidate entries"""
    owner = {}
    candidates = {key: sf_handles(key) for key in keys}

    def augment(key, seen):
        for handle in candidates[key]:
            if handle in seen:
                continue
            seen.add(handle)
            if handle not in owner or augment(owner[handle], seen):
                owner[handle] = key
                return True
        return False

    for key in keys:
        if not augment(key, set()):
            return None
    return {key: handle for handle, key in owner.items()}


def fill():
    run = Run("fill", seed=108)
    run.setup()
    anchors = {port: [run.mac()] for port in range(4)}
    run.learn_stations(anchors)

    # 480 streams, placed by the host
    while True:
        streams = []
        for _ in range(480):
            da = run.mac()
            streams.append((da, run.rng.randrange(8)))
        places = placement([sf_key(da, 1, pcp) for da, pcp in streams])
        if places is not None:
            break
    for da, pcp in streams:
        key = sf_key(da, 1, pcp)
        run.stream(places[key], stream_word(key, max_size=run.rng.choice((0, 1518, 2000))), gap=1)

    # 1,800 stations learned on three ports, each known to fit in the order sent
    table = Fdb()
    for port in range(4):
        table.learn(fdb_key(1, anchors[port][0]), port)
    learned = {port: [] for port in (1, 2, 3)}
    neighbours = []
    recent = set()
    base = run.align([1, 2, 3])
    for number in range(600):
        for port in (1, 2, 3):
            # neighbours in time share no row, so their order cannot matter
            while True:
                mac = run.mac()
                rows = set(table.candidate_rows(fdb_key(1, mac)))
                if rows & recent:
                    continue
                if table.learn(fdb_key(1, mac), port):
                    break
            neighbours.append(rows)
            recent = set().union(*neighbours[-5:])
            learned[port].append(mac)
            run.send(port, run.frame(64, BROADCAST, mac), at=base + 7.0 * (port - 1), gap=0)
        base += 21.5
    run.quiesce()

    # every stream and every station looked up
    lookups = [("stream", da, pcp, None) for da, pcp in streams]
    lookups += [("station", mac, 0, port) for port in (1, 2, 3) for mac in learned[port]]
    run.rng.shuffle(lookups)
    for number, (kind, da, pcp, home) in enumerate(lookups):
        port = number % 4
        if home == port:
            port = (port + 1) % 4
        if kind == "stream":
            frame = run.frame(64, da, anchors[port][0], vid=1, pcp=pcp)
        else:
            frame = run.frame(64, da, anchors[port][0])
        run.send(port, frame, gap=1)
    return run


def fill_figure(seed=109, count=2048):
    rng = random.Random(seed)
    table = Fdb()
    stored = 0
    for _ in range(count):
        if table.learn(fdb_key(1, rng.getrandbits(48) & ~(1 << 40)), 1):
            stored += 1
    return stored


def meter_gate():
    tod_start = TOD_WRAP - 12000
    run = Run("meter_gate", seed=110, tod_start=tod_start)
    run.setup()
    anchors = stations(run, 2)
    run.learn_stations(anchors)

    def sim_time(tod):
        return (tod - tod_start) % TOD_WRAP

    # destinations are static, so no result depends on learning
    single, shared, coupled, unmetered, gated, closed, plain, paced = [run.mac() for _ in range(8)]
    for mac, port in ((single, 6), (shared, 7), (coupled, 6), (unmetered, 5), (gated, 6), (closed, 6), (plain, 7),
                      (paced, 5)):
        run.fdb_entry(fdb_key(1, mac), port)

    run.meter(200, meter_parameters(0, 1000, 0, 500), meter_state(0, 1000 << 8, 500 << 8))
    run.meter(201, meter_parameters(0, 2000, 0, 1000), meter_state(0, 2000 << 8, 1000 << 8))
    run.meter(203, meter_parameters(0x1000, 100, 0x1000, 100, enable=False), 0)

    # fractions of a byte: 0.75 short of a frame in the committed bucket; and a frame that leaves 1/16
    # byte committed, so that the next, after the committed size is cut to 0, overflows into an excess
    # bucket 1/16 byte short of a frame
    fractions = [(run.mac(), 120, meter_parameters(0, 200, 0, 0), meter_state(0, (100 << 8) - 0x40, 0)),
                 (run.mac(), 121, meter_parameters(0, 300, 0, 300, coupling=True),
                  meter_state(0, (100 << 8) + 0x10, (100 << 8) - 0x10)),
                 (run.mac(), 122, meter_parameters(0, 200, 0, 0), meter_state(0, 100 << 8, 0))]
    for _, meter, parameters, state in fractions:
        run.meter(meter, parameters, state)

    streams = ((single, 0, 200, None), (shared, 0, 201, None), (coupled, 0, 202, None),
               (unmetered, 0, 203, None), (gated, 3, None, 2), (closed, 3, None, 4), (plain, 5, None, 5),
               (paced, 2, None, 7))
    streams += tuple((da, 0, meter, None) for da, meter, _, _ in fractions)
    handles = [sf_handles(sf_key(da, 1, pcp))[1] for da, pcp, _, _ in streams]
    if len(set(handles)) != len(handles):
        raise GenerationError("meter_gate: two streams share a row")
    for da, pcp, meter, gate in streams:
        key = sf_key(da, 1, pcp)
        run.stream(sf_handles(key)[1], stream_word(key, meter=meter, gate=gate))

    # gate 2 cycles across the wrap, gate 4 stays shut, gate 5 is left disabled, gate 7 has two entries
    run.gate_list(2, [gate_entry(True, 1000, ipv=5), gate_entry(False, 600), gate_entry(True, 800)])
    run.gate_list(4, [gate_entry(False, 5000)])
    run.gate_list(5, [gate_entry(False, 5000)])
    run.gate_list(7, [gate_entry(False, 700), gate_entry(True, 900, ipv=6)])
    base = TOD_WRAP - 1000
    run.global_register(0x0012, base)
    run.global_register(0x0014, TOD_WRAP - 3000)
    run.global_register(0x0017, TOD_WRAP - 2000)
    run.global_register(0x000A, 0x20 | 2)
    run.global_register(0x000F, 0x20 | 1)
    run.settle(run.global_register(0x000C, 0x20 | 0))

    # one stream, one port: ten green, five yellow, five red
    run.align(extra=100.0)
    for _ in range(20):
        run.send(1, run.frame(100, single, anchors[1][0]), gap=0)
    for _ in range(6):
        run.send(3, run.frame(300, unmetered, anchors[3][0]), gap=0)
    for da, _, _, _ in fractions:
        last = run.send(2, run.frame(100, da, anchors[2][0]), gap=0)
    run.settle(last)
    run.settle(run.configure(2, 121, meter_parameters(0, 0, 0, 300, coupling=True)))
    run.send(2, run.frame(100, fractions[1][0], anchors[2][0]))

    # one stream from four ports at once, counted as a group
    start = run.align(extra=200.0)
    for number in range(8):
        for port in range(4):
            frame = run.frame(100, shared, anchors[port][0])
            frame.group = 1
            run.send(port, frame, at=start, gap=0)

    # coupling: committed overflow fills the excess bucket across the wrap
    run.idle_until(sim_time(TOD_WRAP - 2600))
    run.configure(2, 202, meter_parameters(0x1000, 400, 0, 1000, coupling=True))
    timestamp = ((tod_start + int(run.apply_time())) >> 6) & 0xFFFF
    run.configure(3, 202, meter_state(timestamp, 400 << 8, 0))

    # gate states at times well inside each entry, gate 7 on port 2
    burst = sim_time(TOD_WRAP - 2600) + 2000.0
    checks = [TOD_WRAP - 1500, TOD_WRAP - 500, 300, 900, 1800, 2900, 3700]
    paced_checks = [TOD_WRAP - 1700, TOD_WRAP - 850, TOD_WRAP - 50, 750, 1550, 2350, 3150, 3950]
    for tod in sorted(checks + paced_checks, key=lambda value: sim_time(value)):
        when = sim_time(tod)
        if burst is not None and when > burst:
            run.idle_until(burst, [2])
            for _ in range(6):
                run.send(2, run.frame(200, coupled, anchors[2][0]), gap=0)
            burst = None
        if tod in paced_checks:
            run.send(2, run.frame(90, paced, anchors[2][1], vid=1, pcp=2), at=when)
            continue
        for port in (1, 3):
            run.send(port, run.frame(90, gated, anchors[port][0], vid=1, pcp=3), at=when - 20.0)
        run.send(0, run.frame(90, closed, anchors[0][0], vid=1, pcp=3), at=when)
        run.send(0, run.frame(90, plain, anchors[0][0], vid=1, pcp=5))
        if tod == TOD_WRAP - 500 or tod == 300:
            start = run.align(extra=60.0)
            for port in range(4):
                run.send(port, run.frame(120, gated, anchors[port][1], vid=1, pcp=3), at=start, gap=0)
                run.send(port, run.frame(120, gated, anchors[port][1], vid=1, pcp=3), gap=0)

    # gate 7 restarted on entries of 150 ns, which it must follow exactly while four gates with
    # 1 ns entries fetch without pause, before and after a list write gets through
    interval = 150
    run.gate_list(7, [gate_entry(False, interval), gate_entry(True, interval, ipv=6)])
    restart_base = tod_start + int(run.apply_time()) + 3000
    run.global_register(0x0017, restart_base % TOD_WRAP)
    for gate in (0, 1, 3, 6):
        run.gate_list(gate, [gate_entry(True, 1), gate_entry(False, 1)])
    for gate in (0, 1, 3, 6):
        last = run.global_register(0x0008 + gate, 0x20 | 1)
    run.settle(last)

    def restart_checks():
        done = max(0, (tod_start + int(run.now()) - restart_base) // (2 * interval) + 1)
        for number in range(8):
            tod = restart_base + interval * (2 * done + number) + interval // 2
            run.send(2, run.frame(90, paced, anchors[2][1], vid=1, pcp=2), at=sim_time(tod))

    restart_checks()
    run.settle(run.configure(TABLE_GATE_LIST, (7 << 5) | 1, gate_entry(True, interval, ipv=3)))
    restart_checks()
    return run


def config():
    run = Run("config", seed=111)
    run.setup()
    known = stations(run, 3)
    run.learn_stations(known)

    # an unconfigured VID drops
    for port in range(4):
        run.send(port, run.frame(80, known[(port + 1) % 4][0], known[port][0], vid=100))
    run.quiesce()

    # good, errored, long and short commands
    run.settle(run.vlan(100, 0x000F))
    for port in range(4):
        run.send(port, run.frame(80, known[(port + 1) % 4][0], known[port][0], vid=100))
    run.settle(run.vlan(100, 0x0003, error=True))
    run.settle(run.vlan(100, 0x0003, length=128))
    run.settle(run.vlan(100, 0x0003, length=60))
    run.settle(run.forwarding(False, length=65))
    run.settle(run.configure(8, 0, 0, length=63))
    for port in range(4):
        run.send(port, run.frame(80, known[(port + 1) % 4][0], known[port][0], vid=100))

    # the configuration EtherType on other ports, and tagged on port 0, is ordinary traffic
    for port in (1, 2, 3):
        frame = run.frame(64, known[(port + 1) % 4][1], known[port][1], ethertype=CONFIG_ETHERTYPE)
        frame.body = (0x80000000, 0, 0, 0, 0)
        run.send(port, frame)
    tagged = run.frame(64, known[2][1], known[0][1], vid=1)
    tagged.body = (0x70000000, 0, 0, 0, 0)
    run.send(0, tagged)
    run.quiesce()
    for port in range(4):
        run.send(port, run.frame(70, known[(port + 2) % 4][2], known[port][2]))

    # port registers
    run.settle(run.vlan(20, 0x0006))
    run.settle(run.port_register(1, 0, 20))
    run.settle(run.port_register(3, 1, 0x2))
    for port in (1, 2, 3):
        run.send(port, run.frame(72, known[(port + 1) % 4][0], known[port][0]))
    run.quiesce()
    run.port_register(1, 0, 1)
    run.settle(run.port_register(3, 1, 0x3))
    for port in (1, 2, 3):
        run.send(port, run.frame(72, known[(port + 1) % 4][0], known[port][0]))

    # a new station is learned only while its port and the port's learning are both enabled, from
    # whichever slot its frame takes
    newcomers = []
    for value in (0x1, 0x2, 0x3):
        run.settle(run.port_register(3, 1, value))
        for shorts in range(6):
            for number in range(shorts):
                frame = run.send(3, run.frame(8, known[0][0], known[3][0]), gap=0, chain=number > 0)
                # the specification gives a short frame reason 0 and a disabled port reason 1
                if not value & 1:
                    frame.descriptor_mask = DESCRIPTOR_DROP_FIELDS & ~REASON_FIELD
            newcomers.append(run.mac())
            last = run.send(3, run.frame(64, known[0][0], newcomers[-1]), gap=20, chain=shorts > 0)
        run.settle(last)
    for mac in newcomers:
        run.send(1, run.frame(64, mac, known[1][0]))
    run.quiesce()

    # an untagged frame looks up a station in the second half of the table under a PVID other than 1,
    # chosen so that its hash terms are 0 wherever those of VID 1 are 1
    pvid = next(vid for vid in range(2, 4095) if fdb_indexes(fdb_key(vid, 0))[1] & fdb_indexes(fdb_key(1, 0))[1] == 0
                and fdb_indexes(fdb_key(vid, 0))[1] != 0)
    run.settle(run.vlan(pvid, 0x000E))
    far_half = run.mac()
    blocker = station_with_rows(run, pvid, index0=fdb_indexes(fdb_key(pvid, far_half))[0])
    for mac in (blocker, far_half):
        run.settle(run.send(2, run.frame(64, BROADCAST, mac, vid=pvid)))
    check = Fdb()
    check.learn(fdb_key(pvid, blocker), 2)
    check.learn(fdb_key(pvid, far_half), 2)
    if [half for half, _, _, _ in check.matches(fdb_key(pvid, far_half))] != [1]:
        raise GenerationError("config: the station does not go to the second half")
    run.settle(run.port_register(1, 0, pvid))
    run.send(1, run.frame(64, far_half, known[1][0]))
    run.send(1, run.frame(64, blocker, known[1][0]))
    run.quiesce()
    run.settle(run.port_register(1, 0, 1))

    # forwarding off and on
    run.settle(run.forwarding(False))
    for port in range(4):
        run.send(port, run.frame(64, known[(port + 1) % 4][0], known[port][0]))
    run.quiesce()
    run.settle(run.forwarding(True))

    # static entries, one on a port outside the VLAN
    far = run.mac()
    run.settle(run.vlan(1, 0x02FF))
    run.settle(run.fdb_entry(fdb_key(1, far), 9))
    for port in range(4):
        run.send(port, run.frame(64, far, known[port][0]))
    run.quiesce()
    outside = run.mac()
    run.settle(run.fdb_entry(fdb_key(1, outside), 12))
    for port in range(4):
        run.send(port, run.frame(64, outside, known[port][0]))
    run.quiesce()
    run.settle(run.fdb_entry(fdb_key(1, far), 9, valid=False))
    for port in range(4):
        run.send(port, run.frame(64, far, known[port][0]))
    run.quiesce()

    # a command during a clear is discarded
    clear = run.configure(8, 0, 0)
    windows = frame_windows(clear)
    run.idle_until(windows["config"][1] + 300.0, [0])
    run.vlan(7, 0x000F)
    for port in (1, 2, 3):
        run.send(port, run.frame(64, known[0][0], known[port][0]), at=windows["config"][1] + 200.0)
    # lookups go first, so traffic during a clear can stretch it to 4,096 cycles
    run.idle_until(windows["last"][1] + (32 + 4096) * run.core_period() + 100.0)
    run.forwarding(True)
    run.settle(run.vlan(1, 0x00FF))
    for port in range(4):
        run.send(port, run.frame(80, known[(port + 1) % 4][0], known[port][0], vid=7))
        run.send(port, run.frame(80, known[(port + 1) % 4][0], known[port][0]))

    # static entries written while three ports look up other stations in the same two banks
    targets = bank_stations(run, 12, 0, 0)
    others_in_bank = bank_stations(run, 6, 0, 0)
    run.align(extra=100.0)
    for number, mac in enumerate(targets):
        # up to five frames too short to look up ahead of a command put its frame in every slot, once
        # the command before has left
        run.idle_until(run.cursor[0] + 30.0, [0])
        for short in range(number % 6):
            run.send(0, run.frame(8, BROADCAST, known[0][0]), gap=0, chain=short > 0)
        last = run.fdb_entry(fdb_key(1, mac), 4 + number % 4, chain=number % 6 > 0)
    for port in (1, 2, 3):
        while run.cursor[port] < run.cursor[0]:
            run.send(port, run.frame(31, run.rng.choice(others_in_bank), known[port][0]), gap=1)
    run.settle(last)
    for number, mac in enumerate(targets):
        port = 1 + number % 3
        run.send(port, run.frame(64, mac, known[port][1]))

    # a frame of one to three words straight behind each command
    run.quiesce()
    for length, vid in ((4, 101), (8, 102), (12, 103)):
        run.vlan(vid, 0x000F & ~(1 << (vid - 100)))
        run.send(0, run.frame(length, BROADCAST, known[0][0]), gap=0, chain=True)
    run.settle(run.vlan(104, 0x0009, chain=True))
    for vid in range(101, 105):
        for port in range(4):
            run.send(port, run.frame(64, BROADCAST, known[port][2], vid=vid))
    return run


def queues():
    run = Run("queues", seed=113)
    run.setup()
    known = stations(run, 4)
    run.learn_stations(known)

    # 32-byte frames from MACs a little faster than the fifo's reader, so that every port asks for
    # a lookup every 8 cycles and port 3's fdb answers wait behind its stream-filter reads. The
    # starts put the four requests of a round in one cycle for the bench's clock phases. A 64-byte
    # frame on port 2, then one on port 1, then port 0's next command each skip the request of the
    # port served last in the round, which leaves port 3 last.
    run.set_rx_period((1.700, 1.7001, 1.6999, 1.7002))
    start = run.align(extra=20.0)
    starts = (0.0, 0.0, 21.0, 231.0)
    longer = {2: 45, 1: 50}
    for port in range(4):
        run.idle_until(start + starts[port], [port])
        for number in range(130):
            if port == 0 and number % 3 == 2:
                key = sf_key(run.mac(), 1, 0)
                frame = run.stream(sf_handles(key)[0], stream_word(key), chain=number > 0)
            else:
                da = known[(port + 1 + number % 3) % 4][number % 4]
                frame = run.frame(64 if longer.get(port) == number else 32, da, known[port][number % 4])
                run.send(port, frame, gap=0, chain=number > 0)
            # the model cannot time requests from a fifo that backs up, so the bench measures their spacing
            frame.fate = "may_any"
            frame.latency = False
            frame.queued = 12
    run.quiesce()
    run.set_rx_period(RX_PERIOD["25g"])
    for port in range(4):
        traffic(run, port, known, 4, longest=300)
    return run


def clock_switch():
    run = Run("clock_switch", seed=112)
    run.setup()
    known = stations(run, 4)
    run.learn_stations(known)
    for port in range(4):
        traffic(run, port, known, 8, longest=500)
    run.switch_rate("10g")
    for port in range(4):
        traffic(run, port, known, 8, longest=500)
    new = stations(run, 1)
    run.learn_stations(new)
    for port in range(4):
        run.send(port, run.frame(64, new[(port + 1) % 4][0], known[port][0]))
    run.switch_rate("25g")
    for port in range(4):
        traffic(run, port, known, 8, longest=500)
        run.send(port, run.frame(64, new[(port + 2) % 4][0], known[port][0]))
    return run


RUNS = {
    "workload": workload,
    "saturation": saturation,
    "rate10g": rate10g,
    "contention": contention,
    "reset_core": reset_core,
    "reset_rx": reset_rx,
    "fdb": fdb,
    "fill": fill,
    "meter_gate": meter_gate,
    "config": config,
    "clock_switch": clock_switch,
    "queues": queues,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expected results")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    failed = False
    for name in arguments.runs:
        try:
            run = RUNS[name]()
            end = run.write(arguments.out)
        except GenerationError as error:
            print("error: %s" % error)
            failed = True
            continue
        counts = [len(port) for port in run.ports]
        print("%-13s %5d frames, ends at %6.1f us" % (name, sum(counts), end / 1000.0))
    print("fdb fill: %d of 2048 random stations stored" % fill_figure())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
