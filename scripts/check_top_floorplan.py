# Top floorplan check
#
# Run inside OpenROAD's Python on a placed or routed DEF:
#   openroad -python -exit scripts/check_top_floorplan.py --config CONFIG.mk \
#     --def TOP.def --lef TECH.lef CELLS.lef ... PARTITION.lef
# Exits 0 only when every check passes.

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_goals  # noqa: E402
import spare_check  # noqa: E402

import odb
from flow_config import read_config  # noqa: E402

ENGINES = {
    "u_engine_nw": ("R0", "west", "north"),
    "u_engine_ne": ("MY", "east", "north"),
    "u_engine_sw": ("R0", "west", "south"),
    "u_engine_se": ("MY", "east", "south"),
}
NORTH_PORTS = ["clk", "clk_axi_phase", "rst_n", "axi_*", "key_*", "scan_en", "scan_in*"]
SOUTH_PORTS = ["result_*", "scan_out*"]
SPINE_PORTS = ["result_*"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
MIN_ASPECT = 1.01
MAX_CHANNEL_UM = 12.0
KEEPOUT_SPINE_GAP_UM = 35.0
KEEPOUT_SIZE_UM = 20.0
MIDDLE_TOLERANCE = 0.02

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def covers(box, x1, y1, x2, y2):
    return box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def special_shapes(block):
    """Yield (net, layer name, box) for every special wire and via layer."""
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for via_box in box.getViaBoxes([]):
                        yield net, via_box.getTechLayer().getName(), via_box
                else:
                    yield net, box.getTechLayer().getName(), box


def signal_shapes(block, pin_vias=True):
    """Yield (net, layer name, box) for every routed signal wire and via,
    leaving out the M1 enclosures of vias where pin_vias is false."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    for shape_net, layer, box in via_shapes(net, item):
                        if pin_vias or layer != "M1":
                            yield shape_net, layer, box
                else:
                    yield net, item.getTechLayer().getName(), item


def via_shapes(net, item):
    """Yield (net, layer name, box) for each layer of a via in a routed wire."""
    via = item.getTechVia() or item.getVia()
    x, y = item.getViaXY()
    for box in via.getBoxes():
        yield net, box.getTechLayer().getName(), odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def add_strap(crossings, net, shape, box, orientation):
    """Add a strap lying over the partition box, in the partition's own frame."""
    if shape.xMin() < box.xMin() or shape.xMax() > box.xMax():
        return
    if not overlaps(shape, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        return
    middle = (shape.xMin() + shape.xMax()) / 2
    own = middle - box.xMin() if orientation == "R0" else box.xMax() - middle
    crossings.add((net.getName(), own))


def goal_checks(goals, figure, figures):
    try:
        return signoff_goals.goal_checks(goals, figure, figures)
    except ValueError as error:
        raise SystemExit(f"FAIL goals: {error}")


def report_goals(label, checks, digits, unit=""):
    """Report a figure's goals, failing where none is set."""
    passed = bool(checks) and all((low is None or value >= low) and (high is None or value <= high)
                                  for value, low, high in checks)
    text = ", ".join(f"{value:.{digits}f}{unit} against {low} to {high}" for value, low, high in checks)
    report(label, passed, text or "no goal set")


def main():
    parser = argparse.ArgumentParser(description="Top floorplan check")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--goals", help="sign-off configuration whose die area and aspect goals the die must meet")
    parser.add_argument("--spine-pins", action="store_true",
                        help="hold every partition copy's pins to its spine edge in one order")
    parser.add_argument("--held-file", metavar="FILE",
                        help="held spine section (low and high y in um) that the layout's own global route gave")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare groups (spare_NNN) or cells, one a line, that an ECO has used: "
                             "left out of the tie and load checks")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in args.lef:
        print(f"Reading {path}", flush=True)
        odb.read_lef(db, path)
    print(f"Reading {args.def_file}", flush=True)
    odb.read_def(db.getTech(), args.def_file)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL read: no design in {args.def_file}")
        return 1
    block = db.getChip().getBlock()
    settings = read_config(args.config)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def um(value):
        return value / dbu

    # Die aspect
    aspect = die.dy() / die.dx()
    report("aspect", aspect >= MIN_ASPECT,
           f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, height / width {aspect:.3f}")

    # Die area and aspect against the level's sign-off goals
    if args.goals:
        goals, missing = signoff_goals.read_goals(args.goals)
        report("goals", not missing, f"goals read from {args.goals} and its includes"
               + (f" (missing: {' '.join(missing)})" if missing else ""))
        figures = {"die_width_um": um(die.dx()), "die_height_um": um(die.dy()),
                   "die_area_um2": um(die.dx()) * um(die.dy())}
        report_goals("die area goal", goal_checks(goals, "die_area_um2", figures), 0, " um2")
        report_goals("aspect goal", goal_checks(goals, "aspect", figures), 3)

    # Partition instances, orientation and column
    boxes = {}
    for name, (orientation, column, row) in ENGINES.items():
        inst = block.findInst(name)
        if inst is None:
            report(f"partition {name}", False, "not in the database")
            continue
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(f"partition {name} orientation", inst.getOrient() == orientation and placed,
               f"{inst.getOrient()} {inst.getPlacementStatus()}, expected {orientation} and fixed")
        boxes[name] = inst.getBBox()
    if len(boxes) != len(ENGINES):
        report("partitions", False, "cannot judge the floorplan without all four")
        return finish()

    nw, ne, sw, se = (boxes[name] for name in ("u_engine_nw", "u_engine_ne", "u_engine_sw", "u_engine_se"))
    spine_west = max(nw.xMax(), sw.xMax())
    spine_east = min(ne.xMin(), se.xMin())
    columns_ok = spine_west < spine_east and nw.xMin() == sw.xMin() and ne.xMin() == se.xMin()
    report("spine", columns_ok,
           f"west column ends at {um(spine_west):.3f}, east column starts at {um(spine_east):.3f}, "
           f"spine {um(spine_east - spine_west):.3f} um")

    # Channels between north and south partitions
    for north, south, column in ((nw, sw, "west"), (ne, se, "east")):
        channel = north.yMin() - south.yMax()
        report(f"channel {column}", 0 < channel <= MAX_CHANNEL_UM * dbu,
               f"{um(channel):.3f} um, at most {MAX_CHANNEL_UM} um")

    # Sensor keep-out box
    x2 = spine_west - round(KEEPOUT_SPINE_GAP_UM * dbu)
    x1 = x2 - round(KEEPOUT_SIZE_UM * dbu)
    y1 = die.yMin()
    y2 = y1 + round(KEEPOUT_SIZE_UM * dbu)
    where = f"({um(x1):.3f}, {um(y1):.3f}) to ({um(x2):.3f}, {um(y2):.3f})"
    band_top = min(sw.yMin(), se.yMin())
    report("keep-out in south band", x1 >= die.xMin() and y2 <= band_top,
           f"box {where}, south band up to {um(band_top):.3f}")

    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(b.getBBox(), x1, y1, x2, y2)]
    report("keep-out placement blockage", len(hard) > 0, f"{len(hard)} hard blockage(s) cover {where}")

    # The routed layout keeps only the placement blockage, so there the
    # shapes in the box below decide
    routed = [net for net in block.getNets() if net.getWire() is not None]
    for layer in BLOCKED_LAYERS:
        found = [o for o in block.getObstructions()
                 if o.getBBox().getTechLayer().getName() == layer and covers(o.getBBox(), x1, y1, x2, y2)]
        if found or not routed:
            report(f"keep-out obstruction {layer}", len(found) > 0, f"{len(found)} obstruction(s) cover the box")
        else:
            print(f"note: keep-out obstruction {layer}: none in the routed layout, not judged", flush=True)

    cells = [i.getName() for i in block.getInsts() if overlaps(i.getBBox(), x1, y1, x2, y2)]
    report("keep-out free of cells", not cells, f"{len(cells)} instance(s) {cells[:5]}")

    rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), x1, y1, x2, y2)]
    report("keep-out free of rows", not rows, f"{len(rows)} row(s) {rows[:5]}")

    supply_in_box = [(n.getName(), layer) for n, layer, box in special_shapes(block)
                     if layer in BLOCKED_LAYERS and overlaps(box, x1, y1, x2, y2)]
    report("keep-out free of supply shapes on M1 to M7", not supply_in_box,
           f"{len(supply_in_box)} shape(s) {supply_in_box[:5]}")

    signal_in_box = [(n.getName(), layer) for n, layer, box in signal_shapes(block)
                     if layer in BLOCKED_LAYERS and overlaps(box, x1, y1, x2, y2)]
    report("keep-out free of signal routing on M1 to M7", not signal_in_box,
           f"{len(routed)} routed net(s), {len(signal_in_box)} shape(s) in the box {signal_in_box[:5]}")

    # Top pins: sides, spine window and layers
    north_edge = die.yMax()
    south_edge = die.yMin()
    misplaced = []
    outside_spine = []
    bad_layer = []
    counted = {"north": 0, "south": 0}
    supply_pins = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            supply_pins[name] = sorted(layers)
            continue
        if matches(name, SOUTH_PORTS):
            side = "south"
        elif matches(name, NORTH_PORTS):
            side = "north"
        else:
            misplaced.append(f"{name} (no side planned)")
            continue
        pin_boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not pin_boxes:
            misplaced.append(f"{name} (not placed)")
            continue
        for box in pin_boxes:
            on_side = box.yMax() == north_edge if side == "north" else box.yMin() == south_edge
            if not on_side:
                misplaced.append(f"{name} (not on the {side} edge)")
            if matches(name, SPINE_PORTS) and (box.xMin() < spine_west or box.xMax() > spine_east):
                outside_spine.append(name)
            if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                bad_layer.append(f"{name} on {box.getTechLayer().getName()}")
        counted[side] += 1
    report("pin sides", not misplaced,
           f"{counted['north']} north, {counted['south']} south, misplaced {misplaced[:5]}")
    report("result pins within the spine", not outside_spine, f"outside: {outside_spine[:5]}")
    report("pin layers", not bad_layer, f"off M2 to M7: {bad_layer[:5]}")
    report("supply pins on M9", sorted(supply_pins) == ["VDD", "VSS"]
           and all(layers == ["M9"] for layers in supply_pins.values()), f"{supply_pins}")

    # Partition pins on the spine edge of every copy, in one order
    if args.spine_pins:
        offsets = {}
        off_edge = []
        for name, (orientation, column, row) in ENGINES.items():
            box = boxes[name]
            spine_edge = box.xMax() if column == "west" else box.xMin()
            pins = {}
            for iterm in block.findInst(name).getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin_box = iterm.getBBox()
                pin_name = iterm.getMTerm().getName()
                touches = pin_box.xMax() == spine_edge if column == "west" else pin_box.xMin() == spine_edge
                if not touches:
                    off_edge.append(f"{name}/{pin_name}")
                pins[pin_name] = pin_box.yMin() - box.yMin()
            offsets[name] = pins
        reference = offsets["u_engine_nw"]
        report("partition pins on the spine edge", bool(reference) and not off_edge,
               f"{len(reference)} pins a copy, off the spine edge {off_edge[:5]}")
        differ = [name for name in offsets if offsets[name] != reference]
        report("partition pin order alike in every copy", bool(reference) and not differ,
               f"north to south from {max(reference, key=reference.get, default=None)} "
               f"to {min(reference, key=reference.get, default=None)}, copies that differ {differ}")
        height = nw.yMax() - nw.yMin()
        clock = reference.get("clk")
        offset = abs(clock - height / 2) / height if clock is not None else 1.0
        report("partition clock pin in the middle of its edge", offset <= MIDDLE_TOLERANCE,
               f"clk {offset * 100:.1f}% of the edge from its middle")

    # Spare groups, where the level asks for them: the north band above the
    # partitions, and the held section of the spine between the north pair
    if "SPARE_REACH" in settings:
        held = None
        if args.held_file:
            settings["TOP_SPARE_HELD_Y"] = " ".join(open(args.held_file).read().split())
        if len(settings.get("TOP_SPARE_HELD_Y", "").split()) == 2:
            low, high = (float(value) for value in settings["TOP_SPARE_HELD_Y"].split())
            held = (um(nw.xMax()), low, um(ne.xMin()), high)
        else:
            report("spare held section", False, "TOP_SPARE_HELD_Y is not two numbers in the configuration")
        band_above = um(max(box.yMax() for box in boxes.values()))
        layout = spare_check.layout_from_block(block)
        spare_check.check_spares(layout, settings, lambda passed, name, detail: report(name, passed, detail),
                                 dont_use=spare_check.read_dont_use(), used_file=args.used_spares,
                                 band_above=band_above, held=held, staging=True)
    elif args.used_spares:
        report("spare used list", False, "the configuration asks for no spares")

    # Routing layers: signals M2 to M7, M8 and M9 for power only
    low_name = settings.get("MIN_ROUTING_LAYER", "unset")
    high_name = settings.get("MAX_ROUTING_LAYER", "unset")
    report("signal routing layers", (low_name, high_name) == ("M2", "M7"),
           f"flow settings {low_name} to {high_name}, expected M2 to M7")

    # A via down to a cell pin has its bottom enclosure on M1, which is no wire
    signal_off_layers = [(n.getName(), layer) for n, layer, box in signal_shapes(block, pin_vias=False)
                         if layer.startswith("M") and layer not in SIGNAL_LAYERS]
    report("signal wires on M2 to M7", not signal_off_layers,
           f"{len(routed)} routed net(s), off-layer shapes {signal_off_layers[:5]}")

    power_layer_nets = {}
    for net, layer, box in special_shapes(block):
        if layer in POWER_LAYERS:
            power_layer_nets.setdefault(layer, set()).add((net.getName(), net.getSigType()))
    for layer in POWER_LAYERS:
        nets = power_layer_nets.get(layer, set())
        supply = {name for name, kind in nets if kind in ("POWER", "GROUND")}
        other = {name for name, kind in nets if kind not in ("POWER", "GROUND")}
        report(f"{layer} power only", len(supply) >= 2 and not other,
               f"supply nets {sorted(supply)}, other nets {sorted(other)}")

    # M7 straps over each partition, in its own frame
    frames = {}
    for name, (orientation, column, row) in ENGINES.items():
        box = boxes[name]
        crossings = set()
        for net in block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == "M7":
                        add_strap(crossings, net, shape, box, orientation)
        frames[name] = crossings
    reference = frames["u_engine_nw"]
    same = bool(reference) and all(frames[name] == reference for name in frames)
    first = sorted(x for net, x in reference if net == "VDD")[:2]
    report("M7 straps alike in every partition frame", same,
           f"{len(reference)} straps over u_engine_nw, first VDD at "
           f"{[round(um(x), 3) for x in first]} um from its own west edge")

    return finish()


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and results else 1


sys.exit(main())
