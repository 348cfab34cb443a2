import functools

FDB_KEY_BITS = 60
FDB_UPPER_BITS = 51
FDB_INDEX_BITS = 9
SF_KEY_BITS = 63

FDB_POLY = (0x011, 0x161)
SF_POLY = (0x07, 0x1D, 0x2F, 0x9B)


def crc(data, data_bits, poly, width):
    # first bit in is the most significant, zero start, no final xor
    mask = (1 << width) - 1
    state = 0
    for position in range(data_bits - 1, -1, -1):
        feedback = ((state >> (width - 1)) ^ (data >> position)) & 1
        state = (state << 1) & mask
        if feedback:
            state ^= poly
    return state


def fdb_key(vid, mac):
    return (vid << 48) | mac


def fdb_upper(key):
    return key >> FDB_INDEX_BITS


def fdb_index(key, half):
    return (key & 0x1FF) ^ crc(fdb_upper(key), FDB_UPPER_BITS, FDB_POLY[half], 9)


@functools.lru_cache(maxsize=None)
def fdb_indexes(key):
    return fdb_index(key, 0), fdb_index(key, 1)


def sf_key(da, vid, pcp):
    return (da << 15) | (vid << 3) | pcp


@functools.lru_cache(maxsize=None)
def sf_handles(key):
    # candidate order: bank 0 row a, bank 0 row b, bank 1 row a, bank 1 row b
    rows = [crc(key, SF_KEY_BITS, poly, 8) for poly in SF_POLY]
    return (rows[0], rows[1], 256 + rows[2], 256 + rows[3])
