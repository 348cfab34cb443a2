import argparse
import fnmatch
import json
import os
import re
import sys

import odb

# the specification's floorplan targets
TARGETS = {
    "ifp_port": {"utilization": 0.58, "top_layer": "M5", "supply_pin_layer": "M5"},
    "oita_ifp": {"utilization": 0.53, "top_layer": "M7", "supply_pin_layer": "M7"},
}
ASPECT = 1.25
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT = 10.0
TAP_REACH = 25.0
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: no design in {path}")
    return database.getChip().getBlock()


def config_value(path, name):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    for line in open(path):
        found = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
        if found:
            return found.group(1)
    sys.exit(f"check_floorplan: {name} is not set in {path}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


def utilization(block):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return used / core_area


def check_outline(block, level, start):
    die = box(block, block.getDieArea())
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"outline aspect {aspect:.3f}, target {ASPECT}")
    else:
        passed(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.3f}")

    target = TARGETS[level]["utilization"]
    start_utilization = utilization(start)
    if abs(start_utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * start_utilization:.1f}%, target {100 * target:.0f}%")
    else:
        passed(f"starting utilization {100 * start_utilization:.1f}%, target {100 * target:.0f}%")
    print(f"info placed utilization {100 * utilization(block):.1f}%")


def hard_objects(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def gap(first, second):
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    if overlap_y > 0:
        low, high = (first[2], second[0]) if first[2] <= second[0] else (second[2], first[0])
        return high - low, [low, max(first[1], second[1]), high, min(first[3], second[3])]
    if overlap_x > 0:
        low, high = (first[3], second[1]) if first[3] <= second[1] else (second[3], first[1])
        return high - low, [max(first[0], second[0]), low, min(first[2], second[2]), high]
    return None


def check_macros(block, plan):
    objects = hard_objects(block)
    before = len(failures)
    die = box(block, block.getDieArea())
    planned = {item["instance"]: item for item in plan.get("objects", [])}
    for inst in objects:
        name = inst.getName()
        orientation = inst.getOrient()
        bounds = box(block, inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        if orientation not in ALLOWED_ORIENTATIONS:
            fail(f"macro {name} is rotated ({orientation})")
        if bounds[0] < die[0] or bounds[1] < die[1] or bounds[2] > die[2] or bounds[3] > die[3]:
            fail(f"macro {name} lies outside the die")
        if name not in planned:
            fail(f"macro {name} is not in the floorplan")
        elif planned[name]["orientation"] != orientation:
            fail(f"macro {name} is {orientation}, the floorplan has {planned[name]['orientation']}")
    for name in planned:
        if block.findInst(name) is None:
            fail(f"floorplan macro {name} is missing from the design")
    for index, first in enumerate(objects):
        for second in objects[index + 1:]:
            first_box = box(block, first.getBBox())
            second_box = box(block, second.getBBox())
            if (min(first_box[2], second_box[2]) > max(first_box[0], second_box[0])
                    and min(first_box[3], second_box[3]) > max(first_box[1], second_box[1])):
                fail(f"macros {first.getName()} and {second.getName()} overlap")
    if objects and len(failures) == before:
        passed(f"{len(objects)} macros fixed, inside the die, unrotated and as planned")


def check_channels(block):
    objects = [(inst.getName(), box(block, inst.getBBox())) for inst in hard_objects(block)]
    channels = []
    for index, (first_name, first) in enumerate(objects):
        for second_name, second in objects[index + 1:]:
            found = gap(first, second)
            if found and 0.0 < found[0] < CHANNEL_LIMIT:
                channels.append((first_name, second_name, found[1]))
    crowded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        bounds = box(block, inst.getBBox())
        for first_name, second_name, area in channels:
            if (min(bounds[2], area[2]) > max(bounds[0], area[0])
                    and min(bounds[3], area[3]) > max(bounds[1], area[1])):
                crowded += 1
                if crowded <= 5:
                    fail(f"cell {inst.getName()} sits in the channel between {first_name} and {second_name}")
    if crowded:
        fail(f"{crowded} cells in channels under {CHANNEL_LIMIT} um")
    else:
        passed(f"{len(channels)} channels under {CHANNEL_LIMIT} um, none holds a cell")


def check_strips(block, plan):
    die = box(block, block.getDieArea())
    for item in plan.get("objects", []):
        if not item["role"].startswith("port"):
            continue
        inst = block.findInst(item["instance"])
        bounds = box(block, inst.getBBox())
        strip = min(bounds[0] - die[0], die[2] - bounds[2])
        if not 0.0 < strip < CHANNEL_LIMIT:
            fail(f"partition {item['instance']} is inset by {strip:.3f} um, not a strip under {CHANNEL_LIMIT} um")
        else:
            passed(f"partition {item['instance']} inset by a strip of {strip:.3f} um")


def check_taps(block):
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL"):
            x, y = inst.getLocation()
            taps.setdefault(y, []).append(microns(block, x))
    short = 0
    for row in block.getRows():
        bounds = box(block, row.getBBox())
        row_box = row.getBBox()
        positions = sorted(x for x in taps.get(row_box.yMin(), []) if bounds[0] <= x < bounds[2])
        if not positions:
            short += 1
            if short <= 5:
                fail(f"row {row.getName()} at y {bounds[1]:.3f} ({bounds[0]:.3f} to {bounds[2]:.3f}) has no tap")
            continue
        edges = [bounds[0]] + positions + [bounds[2]]
        reach = max((edges[i + 1] - edges[i]) / (1 if i in (0, len(edges) - 2) else 2)
                    for i in range(len(edges) - 1))
        if reach > TAP_REACH + 0.5:
            fail(f"row {row.getName()} has a site {reach:.1f} um from a tap")
    if short:
        fail(f"{short} rows without a tap")
    else:
        passed(f"every row is tapped within {TAP_REACH} um")


def edge_of(block, bterm):
    die = box(block, block.getDieArea())
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x0, y0, x1, y1 = box(block, shape)
            if x0 <= die[0]:
                return "left", (y0 + y1) / 2, shape.getTechLayer().getName()
            if x1 >= die[2]:
                return "right", (y0 + y1) / 2, shape.getTechLayer().getName()
            if y0 <= die[1]:
                return "bottom", (x0 + x1) / 2, shape.getTechLayer().getName()
            if y1 >= die[3]:
                return "top", (x0 + x1) / 2, shape.getTechLayer().getName()
    return None, None, None


def pin_edge_rule(level, name):
    if name.startswith("rx_"):
        return "left"
    if name.startswith("tx_"):
        return "right"
    if level == "oita_ifp" and name.startswith("tod"):
        return "top"
    return "bottom"


def check_pins(block, level, top_layer):
    die = box(block, block.getDieArea())
    positions = {}
    wrong = []
    signal = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal:
        name = bterm.getName()
        edge, position, layer = edge_of(block, bterm)
        if edge is None:
            wrong.append(f"pin {name} is not placed on the die edge")
            continue
        if edge != pin_edge_rule(level, name):
            wrong.append(f"pin {name} is on the {edge} edge, not the {pin_edge_rule(level, name)}")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            wrong.append(f"pin {name} is on {layer}, above {top_layer}")
        positions[name] = position
    for message in wrong[:5]:
        fail(message)
    if wrong:
        fail(f"{len(wrong)} pin faults in all")
    else:
        passed(f"{len(signal)} pins on their edges, none above {top_layer}")

    if level == "ifp_port":
        middle = (die[0] + die[2]) / 2
        if abs(positions.get("core_clk", -1.0) - middle) > 1.0:
            fail("core_clk is not at the middle of the south edge")
        else:
            passed("core_clk at the middle of the south edge")
        return

    # port order along the west (0 to 3) and east (1, 0, 3, 2) edges, north to south
    for prefix, order in (("rx_", [0, 1, 2, 3]), ("tx_", [1, 0, 3, 2])):
        spans = []
        for port in order:
            found = [position for name, position in positions.items()
                     if name.startswith(prefix) and name.split("[")[0].endswith(f"_{port}")]
            if not found:
                fail(f"no {prefix}*_{port} pins")
                return
            spans.append((min(found), max(found)))
        if all(spans[i][0] > spans[i + 1][1] for i in range(len(spans) - 1)):
            passed(f"{prefix}* pins run {order} from north to south")
        else:
            fail(f"{prefix}* pins do not run {order} from north to south")


def check_layers(block, level, config):
    target = TARGETS[level]["top_layer"]
    setting = config_value(config, "MAX_ROUTING_LAYER")
    if setting != target:
        fail(f"MAX_ROUTING_LAYER is {setting}, the target is {target}")
    else:
        passed(f"routing layers up to {setting}")

    supply_target = TARGETS[level]["supply_pin_layer"]
    highest = None
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no supply net {net_name}")
            continue
        layers = set()
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        if not layers:
            fail(f"supply net {net_name} has no grid")
            continue
        highest = max(layers, key=LAYER_ORDER.index)
        if highest != supply_target:
            fail(f"the {net_name} grid ends on {highest}, its pins belong on {supply_target}")
    if highest == supply_target:
        passed(f"supply grid ends on {supply_target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--config")
    arguments = parser.parse_args()

    results = os.path.join(arguments.work, "results", "asap7", arguments.level, "base")
    plan_path = os.path.join(arguments.work, "floorplan", "floorplan.json")
    if not os.path.isfile(plan_path):
        sys.exit(f"check_floorplan: cannot read {plan_path}")
    plan = json.load(open(plan_path))
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = arguments.config or os.path.join(root, "flow", arguments.level, "config.mk")

    block = load(arguments.db)
    start = load(os.path.join(results, "2_floorplan.odb"))
    check_outline(block, arguments.level, start)
    check_macros(block, plan)
    check_channels(block)
    check_strips(block, plan)
    check_taps(block)
    check_pins(block, arguments.level, TARGETS[arguments.level]["top_layer"])
    check_layers(block, arguments.level, config)

    if failures:
        print(f"check_floorplan {arguments.level}: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"check_floorplan {arguments.level}: PASS")


main()
