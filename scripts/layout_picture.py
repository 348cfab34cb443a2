import argparse
import struct
import zlib

import odb

MACRO_COLOUR = (60, 60, 200)
PARTITION_COLOUR = (130, 130, 130)
CELL_COLOUR = (0, 150, 0)
CLOCK_COLOUR = (230, 120, 0)
PIN_COLOUR = (200, 0, 200)
MACRO_PIN_COLOUR = (230, 0, 0)
BLOCKAGE_COLOUR = (255, 215, 0)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    return parser.parse_args()


class Picture:
    def __init__(self, width_um, height_um, scale):
        self.scale = scale
        self.width = int(width_um * scale) + 1
        self.height = int(height_um * scale) + 1
        self.rows = [bytearray(b"\xff" * (3 * self.width)) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, colour):
        left = max(0, int(x0 * self.scale))
        right = min(self.width - 1, int(x1 * self.scale))
        bottom = max(0, int(y0 * self.scale))
        top = min(self.height - 1, int(y1 * self.scale))
        for y in range(bottom, top + 1):
            row = self.rows[self.height - 1 - y]
            for x in range(left, right + 1):
                row[3 * x:3 * x + 3] = bytes(colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", header))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    picture = Picture(die.xMax() / micron, die.yMax() / micron, arguments.scale)

    def um(value):
        return value / micron

    # blockages under everything else
    for blockage in block.getBlockages():
        shape = blockage.getBBox()
        picture.box(um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()), BLOCKAGE_COLOUR)

    # standard cells as dots, clock cells brighter
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        shape = instance.getBBox()
        colour = CELL_COLOUR
        if master.getName().startswith(("BUFx", "CKINV", "ICG")) and instance.getName().startswith(("clkbuf", "clkload", "CTS")):
            colour = CLOCK_COLOUR
        picture.box(um(shape.xMin()), um(shape.yMin()), um(shape.xMin()), um(shape.yMin()), colour)

    # macros and partitions with their signal pins
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        shape = instance.getBBox()
        colour = PARTITION_COLOUR if master.getName() == "ifp_port" else MACRO_COLOUR
        picture.box(um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()), colour)
        for terminal in instance.getITerms():
            if terminal.getSigType() in ("POWER", "GROUND"):
                continue
            pin = terminal.getBBox()
            picture.box(um(pin.xMin()), um(pin.yMin()), um(pin.xMax()), um(pin.yMax()), MACRO_PIN_COLOUR)

    # top pins, enlarged to be seen
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            for shape in pin.getBoxes():
                picture.box(um(shape.xMin()) - 0.4, um(shape.yMin()) - 0.4, um(shape.xMax()) + 0.4, um(shape.yMax()) + 0.4, PIN_COLOUR)

    picture.write_png(arguments.out)
    print(f"{arguments.out}: {picture.width} x {picture.height} pixels from {arguments.db}")


if __name__ == "__main__":
    main()
