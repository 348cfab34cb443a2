import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture  # noqa: E402

# routing pitch of each signal layer, in um, and whether its tracks run horizontally
PITCH = {"M2": (0.036, True), "M3": (0.036, False), "M4": (0.048, True), "M5": (0.048, False),
         "M6": (0.064, True), "M7": (0.064, False)}
MACRO_OUTLINE = (40, 40, 40)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database for the outline and the hard objects")
    parser.add_argument("--guides", required=True, help="global route guides written by write_guides")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.6, help="pixels per um")
    return parser.parse_args()


def read_guides(path, dbu):
    # nets through each gcell, by layer
    usage = collections.defaultdict(collections.Counter)
    gcell = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            horizontal = PITCH[fields[4]][1]
            width = (y1 - y0) if horizontal else (x1 - x0)
            gcell = width if gcell is None else min(gcell, width)
            usage[fields[4]][(x0, y0, x1, y1)] += 1
    if gcell is None:
        sys.exit(f"congestion_picture: no guides on M2 to M7 in {path}")
    counts = collections.defaultdict(float)
    for layer, boxes in usage.items():
        tracks = gcell / dbu / PITCH[layer][0]
        for (x0, y0, x1, y1), nets in boxes.items():
            for x in range(x0, x1, gcell):
                for y in range(y0, y1, gcell):
                    key = (layer, x // gcell, y // gcell)
                    counts[key] += nets / tracks
    worst = {}
    for (layer, column, row), value in counts.items():
        worst[(column, row)] = max(worst.get((column, row), 0.0), value)
    return gcell, worst


def colour(value):
    # white at no use, yellow at half the tracks, red at all of them, dark red beyond
    value = max(0.0, value)
    if value <= 0.5:
        level = value / 0.5
        return (255, 255, int(255 * (1 - level)))
    if value <= 1.0:
        level = (value - 0.5) / 0.5
        return (255, int(255 * (1 - level)), 0)
    return (150, 0, 0)


def main():
    arguments = parse_arguments()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    picture = Picture(die.xMax() / dbu, die.yMax() / dbu, arguments.scale)

    gcell, worst = read_guides(arguments.guides, dbu)
    size = gcell / dbu
    for (column, row), value in worst.items():
        picture.box(column * size, row * size, (column + 1) * size, (row + 1) * size, colour(value))

    # hard objects as outlines
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        shape = instance.getBBox()
        x0, y0, x1, y1 = (value / dbu for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        picture.box(x0, y0, x1, y0 + 0.6, MACRO_OUTLINE)
        picture.box(x0, y1 - 0.6, x1, y1, MACRO_OUTLINE)
        picture.box(x0, y0, x0 + 0.6, y1, MACRO_OUTLINE)
        picture.box(x1 - 0.6, y0, x1, y1, MACRO_OUTLINE)

    picture.write_png(arguments.out)
    ordered = sorted(worst.values())
    high = sum(value > 1.0 for value in ordered)
    print(f"{arguments.out}: {len(ordered)} gcells of {size:.3f} um, median use {ordered[len(ordered) // 2]:.2f}, "
          f"{high} over their tracks")


if __name__ == "__main__":
    main()
