import argparse
import sys

EDGES = ("west", "east", "north", "south")
TOLERANCE = 1e-6


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF of one routed level")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    return parser.parse_args()


def read_lef(path):
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    sys.exit(f"pin_order: {path} holds more than one macro")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                corners = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["shapes"].append((layer, *map(float, corners)))
            elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if macro is None or size is None:
        sys.exit(f"pin_order: no macro with a size in {path}")
    return macro, size, pins


def place(pin, width, height):
    # the first shape on the outline gives the edge, and its centre the position along it
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        touching = []
        if abs(x0) < TOLERANCE:
            touching.append(("west", (y0 + y1) / 2))
        if abs(x1 - width) < TOLERANCE:
            touching.append(("east", (y0 + y1) / 2))
        if abs(y0) < TOLERANCE:
            touching.append(("south", (x0 + x1) / 2))
        if abs(y1 - height) < TOLERANCE:
            touching.append(("north", (x0 + x1) / 2))
        if len(touching) > 1:
            sys.exit(f"pin_order: {pin['name']} lies on a corner of the outline")
        if touching:
            edge, position = touching[0]
            return edge, layer, position
    sys.exit(f"pin_order: {pin['name']} has no shape on the outline")


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    arguments = parse_arguments()
    macro, (width, height), pins = read_lef(arguments.lef)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        sys.exit(f"pin_order: no signal pins in {arguments.lef}")

    placed = {edge: [] for edge in EDGES}
    for pin in signals:
        edge, layer, position = place(pin, width, height)
        placed[edge].append((position, pin["name"], layer))

    rows = []
    summary = []
    for edge in EDGES:
        ordered = sorted(placed[edge])
        for order, (position, name, layer) in enumerate(ordered, start=1):
            rows.append((name, edge, layer, f"{position:.3f}", order))
        if ordered:
            layers = ", ".join(sorted({layer for _, _, layer in ordered}))
            summary.append((edge, len(ordered), layers, f"{ordered[0][0]:.3f}", f"{ordered[-1][0]:.3f}"))

    title = f"{macro} pin order"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        ".. note::",
        "",
        "   This table is generated from the routed LEF of the hand-off by",
        "   ``scripts/pin_order.py`` (``make pin-order``). Edit the script, not the table.",
        "",
        f"The routed ``{macro}`` is {width:.3f} um wide and {height:.3f} um tall and has",
        f"{len(signals)} signal pins. A pin's position is the centre of its shape along",
        "the edge, measured from the south-west corner of the outline, so it is the",
        "y coordinate on the west and east edges and the x coordinate on the north and",
        "south edges. Order counts the pins of each edge from 1 in the same direction.",
        "",
        "",
        "Edges",
        "=====",
        "",
    ]
    lines += simple_table(("Edge", "Pins", "Layers", "First, um", "Last, um"), summary)
    lines += ["", "", "Pins", "====", ""]
    lines += simple_table(("Pin", "Edge", "Layer", "Position, um", "Order"), rows)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(signals)} signal pins of {macro} written to {arguments.out}")


if __name__ == "__main__":
    main()
