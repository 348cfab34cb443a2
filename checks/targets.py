import argparse
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_config import ConfigError, resolved

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("ifp_port", "oita_ifp")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# the specification's targets
UTILIZATION = {"ifp_port": 58.0, "oita_ifp": 53.0}
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.02
CHANNEL_LIMIT = 10.0
TOP_LAYER = {"ifp_port": "M5", "oita_ifp": "M7"}
SLVT_SHARE = 25.0
CORE_SKEW = 100.0
RX_SKEW = 80.0
CORE_INSERTION = 595.0
RX_INSERTION = 350.0
IR_DROP = {"ifp_port": 1.0, "oita_ifp": 2.0}
IR_TOTAL = 3.0

# Cells are held to 1.5 times the planned counts, because synthesis settings alone move the
# count by about half.
PLANNED_CELLS = {"ifp_port": 12000, "oita_ifp": 44375}
CELL_MARGIN = 1.5

FUNCTIONAL_MODES = ("func_25g", "func_10g")
SLOW_CORNER = "SS"


class Missing(Exception):
    pass


results = []


def target(name, limit, measure, holds):
    try:
        value, text = measure()
        verdict = "PASS" if holds(value) else "FAIL"
    except Missing as error:
        text, verdict = str(error), "MISSING"
    results.append((name, limit, text, verdict))


def level_paths(pairs, default):
    paths = {level: default(level) for level in LEVELS}
    for pair in pairs or []:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"targets: expected LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}, got {pair}")
        paths[level] = os.path.abspath(path)
    return paths


def results_folder(level):
    return os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base")


# the database that sign-off judges, read from the level's configuration and its includes
def signoff_odb(level):
    path = os.path.join("signoff", f"{level}.toml")
    try:
        return os.path.join(ROOT, resolved(path, "files.odb"))
    except ConfigError as error:
        return f"{path} [files] odb ({error})"


databases = {}


def database(path):
    if path not in databases:
        if not os.path.isfile(path):
            raise Missing(f"no database {os.path.relpath(path, ROOT)}")
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise Missing(f"no design in {os.path.relpath(path, ROOT)}")
        databases[path] = db.getChip().getBlock()
    return databases[path]


reports = {}


def report(path):
    if path not in reports:
        try:
            with open(path) as stream:
                reports[path] = json.load(stream)
        except (OSError, ValueError) as error:
            raise Missing(f"no report {os.path.relpath(path, ROOT)}: {error.__class__.__name__}")
    return reports[path]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return (microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax()))


def logical(master):
    return not master.isBlock() and any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


# floorplan and outline
def utilization(path):
    block = database(path)
    core = box(block, block.getCoreArea())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    share = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    return share, f"{share:.1f} %"


def aspect(path):
    block = database(path)
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    return ratio, f"{ratio:.3f} ({width:.3f} x {height:.3f} um)"


# A gap between two hard objects is a channel unless logic is placed in it. Only facing
# edges with no third object between them count.
def channels(path):
    block = database(path)
    objects = [(inst.getName(), box(block, inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(objects) < 2:
        raise Missing("fewer than two hard objects")
    cells = [box(block, inst.getBBox()) for inst in block.getInsts()
             if inst.isPlaced() and logical(inst.getMaster())]

    def overlaps(first, second):
        return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])

    widest, where = 0.0, "none"
    for index, (first_name, first) in enumerate(objects):
        for second_name, second in objects[index + 1:]:
            if min(first[3], second[3]) > max(first[1], second[1]):
                low, high = sorted([first, second], key=lambda rect: rect[0])
                width = high[0] - low[2]
                gap = (low[2], max(first[1], second[1]), high[0], min(first[3], second[3]))
            elif min(first[2], second[2]) > max(first[0], second[0]):
                low, high = sorted([first, second], key=lambda rect: rect[1])
                width = high[1] - low[3]
                gap = (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
            else:
                continue
            if width <= 0:
                continue
            if any(overlaps(gap, other) for name, other in objects if name not in (first_name, second_name)):
                continue
            if any(overlaps(gap, cell) for cell in cells):
                continue
            if width > widest:
                widest, where = width, f"{first_name} to {second_name}"
    return widest, f"{widest:.2f} um ({where})"


def routing_layers(path):
    block = database(path)
    used = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                used.add(layer.getName())
    if not used:
        raise Missing(f"no signal wires in {os.path.relpath(path, ROOT)}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                used.add(shape.getTechLayer().getName())
    ordered = sorted(used, key=lambda name: LAYERS.index(name) if name in LAYERS else len(LAYERS))
    return ordered[-1], f"{ordered[0]}-{ordered[-1]}"


def slvt_counts(path):
    block = database(path)
    total = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not logical(master):
            continue
        total += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    if not total:
        raise Missing(f"no cells in {os.path.relpath(path, ROOT)}")
    return slvt, total


def slvt_share(paths, weights):
    slvt = total = 0
    for path, weight in zip(paths, weights):
        count, cells = slvt_counts(path)
        slvt += weight * count
        total += weight * cells
    share = 100.0 * slvt / total
    return share, f"{share:.1f} % ({slvt} of {total})"


# figures from sign-off's report
def check_of(path, name):
    found = report(path).get("checks", {}).get(name)
    if not found or found.get("status") == "error" or not found.get("items"):
        raise Missing(f"no {name} check in {os.path.relpath(path, ROOT)}")
    return found


def cells(path):
    figure = check_of(path, "size").get("figures", {}).get("logic_cells", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"no logic_cells figure in {os.path.relpath(path, ROOT)}")
    return figure, f"{figure:.0f} (synthesized, buffers and ties aside)"


def rail_drops(path):
    drops = {}
    for item in check_of(path, "ir")["items"]:
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"no figure for {item['name']} in {os.path.relpath(path, ROOT)}")
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise Missing(f"no rail in the ir check of {os.path.relpath(path, ROOT)}")
    return drops


def rail_drop(path, rail):
    drops = rail_drops(path)
    if rail not in drops:
        raise Missing(f"no drop for {rail} in {os.path.relpath(path, ROOT)}")
    return drops[rail], f"{drops[rail]:.3f} %"


def total_drop(paths, rail):
    total = sum(rail_drop(path, rail)[0] for path in paths)
    return total, f"{total:.3f} %"


# clock trees from the flat timing run
flat_figures = {}


def flat(path):
    if path not in flat_figures:
        found = {}
        try:
            with open(path) as stream:
                for line in stream:
                    fields = line.split()
                    if len(fields) == 4:
                        found[tuple(fields[:3])] = fields[3]
        except OSError:
            raise Missing(f"no flat timing results {os.path.relpath(path, ROOT)}")
        flat_figures[path] = found
    return flat_figures[path]


def tree(path, modes, name):
    figures = flat(path)
    worst, where = None, ""
    for mode in modes:
        clocks = figures.get((mode, SLOW_CORNER, "clocks"))
        if clocks != "propagated":
            raise Missing(f"{mode} at {SLOW_CORNER} was timed with {clocks or 'no'} clocks")
        value = figures.get((mode, SLOW_CORNER, name))
        try:
            value = float(value)
        except (TypeError, ValueError):
            raise Missing(f"no {name} for {mode} at {SLOW_CORNER}")
        if worst is None or value > worst:
            worst, where = value, mode
    return worst, f"{worst:.1f} ps ({where} at {SLOW_CORNER})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", action="append", metavar="LEVEL=FILE", help="routed database of a level")
    parser.add_argument("--floorplan", action="append", metavar="LEVEL=FILE", help="database at the floorplan")
    parser.add_argument("--report", action="append", metavar="LEVEL=FILE", help="sign-off report.json")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "checks", "flat_timing", "flat_timing.txt"))
    parser.add_argument("--paths", action="store_true", help="print each level's routed database and stop")
    arguments = parser.parse_args()

    final = level_paths(arguments.db, signoff_odb)
    if arguments.paths:
        for level in LEVELS:
            print(level, os.path.relpath(final[level], ROOT))
        return
    start = level_paths(arguments.floorplan, lambda level: os.path.join(results_folder(level), "2_floorplan.odb"))
    signed = level_paths(arguments.report, lambda level: os.path.join(ROOT, "build", "signoff", level, "report.json"))
    flat_path = os.path.abspath(arguments.flat)

    for level in LEVELS:
        goal = UTILIZATION[level]
        target(f"{level} utilization at the floorplan", f"{goal:.0f} +- {UTILIZATION_TOLERANCE:.0f} %",
               lambda: utilization(start[level]), lambda value: abs(value - goal) <= UTILIZATION_TOLERANCE)
        target(f"{level} outline height over width", f"{ASPECT} +- {ASPECT_TOLERANCE}",
               lambda: aspect(final[level]), lambda value: abs(value - ASPECT) <= ASPECT_TOLERANCE)
        top_layer = TOP_LAYER[level]
        target(f"{level} routing layers", f"M1-{top_layer}", lambda: routing_layers(final[level]),
               lambda value: value in LAYERS and LAYERS.index(value) <= LAYERS.index(top_layer))
        target(f"{level} SLVT share of cells", f"<= {SLVT_SHARE:.0f} %", lambda: slvt_share([final[level]], [1]),
               lambda value: value <= SLVT_SHARE)
        most = CELL_MARGIN * PLANNED_CELLS[level]
        target(f"{level} cells", f"<= {most:.0f} (1.5 x {PLANNED_CELLS[level]})", lambda: cells(signed[level]),
               lambda value: value <= most)
        for rail in ("VDD", "VSS"):
            target(f"{level} IR drop on {rail}", f"<= {IR_DROP[level]:.0f} %", lambda: rail_drop(signed[level], rail),
                   lambda value: value <= IR_DROP[level])

    target("oita_ifp channels between hard objects", f"< {CHANNEL_LIMIT:.0f} um", lambda: channels(final["oita_ifp"]),
           lambda value: value < CHANNEL_LIMIT)
    target("SLVT share of cells, four partitions and top", f"<= {SLVT_SHARE:.0f} %",
           lambda: slvt_share([final["ifp_port"], final["oita_ifp"]], [4, 1]), lambda value: value <= SLVT_SHARE)
    for rail in ("VDD", "VSS"):
        target(f"IR drop on {rail}, partition and top", f"<= {IR_TOTAL:.0f} %",
               lambda: total_drop([signed["ifp_port"], signed["oita_ifp"]], rail), lambda value: value <= IR_TOTAL)

    for mode in FUNCTIONAL_MODES:
        target(f"core skew across the hierarchy, {mode}", f"<= {CORE_SKEW:.0f} ps",
               lambda: tree(flat_path, [mode], "core_skew_ps"), lambda value: value <= CORE_SKEW)
        target(f"core insertion from the mux, {mode}", f"<= {CORE_INSERTION:.0f} ps",
               lambda: tree(flat_path, [mode], "core_insertion_ps"), lambda value: value <= CORE_INSERTION)
    target("rx skew", f"<= {RX_SKEW:.0f} ps", lambda: tree(flat_path, FUNCTIONAL_MODES, "rx_skew_ps"),
           lambda value: value <= RX_SKEW)
    target("rx insertion from rx_clk", f"<= {RX_INSERTION:.0f} ps",
           lambda: tree(flat_path, FUNCTIONAL_MODES, "rx_insertion_ps"), lambda value: value <= RX_INSERTION)

    widths = [max(len(row[column]) for row in results) for column in range(3)]
    for name, limit, measured, verdict in results:
        print(f"{name:<{widths[0]}}  {limit:<{widths[1]}}  {measured:<{widths[2]}}  {verdict}")
    failed = sum(row[3] == "FAIL" for row in results)
    missing = sum(row[3] == "MISSING" for row in results)
    if failed or missing:
        print(f"TARGETS FAIL: {failed} failed, {missing} missing")
        sys.exit(1)
    print(f"TARGETS PASS: {len(results)} targets")


main()
