# Faults for the top floorplan check
#
# Run inside OpenROAD's Python on a placed top that passes the check:
#   openroad -python -exit tests/cases/top_floorplan_faults.py --work DIR \
#     --config CONFIG.mk --def TOP.def --lef TECH.lef CELLS.lef ... PARTITION.lef
# Each case writes a copy with one fault and expects the check to fail on it.
# The original must pass.

import argparse
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "faults"))
import spare_faults  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from flow_config import config_text  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_top_floorplan.py")


def keepout(block):
    nw = block.findInst("u_engine_nw").getBBox()
    dbu = block.getDbUnitsPerMicron()
    x2 = nw.xMax() - 35 * dbu
    return x2 - 20 * dbu, block.getDieArea().yMin(), x2, block.getDieArea().yMin() + 20 * dbu


def flip_partition(block):
    inst = block.findInst("u_engine_ne")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus(status)


def widen_channel(block):
    inst = block.findInst("u_engine_nw")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + 3 * block.getDbUnitsPerMicron())
    inst.setPlacementStatus(status)


def cell_in_keepout(block):
    x1, y1, x2, y2 = keepout(block)
    for inst in block.getInsts():
        if inst.getMaster().isCore() and not inst.getMaster().getName().startswith("TAPCELL"):
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x1 + 2000, y1 + 2160)
            return
    raise RuntimeError("no standard cell to move")


def drop_m5_obstruction(block):
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "M5":
            odb.dbObstruction.destroy(obstruction)
            return
    raise RuntimeError("no M5 obstruction")


def supply_in_keepout(block):
    """A VDD shape on M5 inside the keep-out, for a routed layout"""
    keepout = block.getBlockages()[0].getBBox()
    net = block.findNet("VDD")
    layer = block.getTech().findLayer("M5")
    wire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(wire, layer, keepout.xMin() + 1000, keepout.yMin() + 1000,
                      keepout.xMin() + 3000, keepout.yMax() - 1000, "STRIPE")


def pin_on_east_edge(block):
    bterm = block.findBTerm("result_valid")
    die = block.getDieArea()
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    layer = block.getDb().getTech().findLayer("M4")
    odb.dbBox.create(pin, layer, die.xMax() - 100, 100000, die.xMax(), 100024)
    pin.setPlacementStatus("FIRM")


def wire_through_keepout(block):
    tech = block.getDb().getTech()
    x1, y1, x2, y2 = keepout(block)
    net = odb.dbNet.create(block, "fault_wire_m3")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M3"), "ROUTED")
    encoder.addPoint((x1 + x2) // 2 + 18, y1 + 1000)
    encoder.addPoint((x1 + x2) // 2 + 18, y2 + 5000)
    encoder.end()


def signal_on_m8(block):
    tech = block.getDb().getTech()
    die = block.getDieArea()
    net = odb.dbNet.create(block, "fault_wire_m8")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M8"), "ROUTED")
    encoder.addPoint(die.xMin() + 100000, die.yMax() - 100040)
    encoder.addPoint(die.xMin() + 150000, die.yMax() - 100040)
    encoder.end()


def move_m7_strap(block):
    box = block.findInst("u_engine_se").getBBox()
    for swire in block.findNet("VDD").getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M7" \
                    and shape.xMin() > box.xMin() + 20000 and shape.xMax() < box.xMax():
                odb.dbSBox.destroy(shape)
                return
    raise RuntimeError("no M7 strap over u_engine_se")


def routing_to_m8(block):
    return "export MAX_ROUTING_LAYER = M8\n"


def square_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dy(), die.yMax()))


def die_over_area(block):
    # A tenth more height passes every area goal of both versions; 20 um
    # stayed under 221,000 um2 on the compact top
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + die.dy() // 10))


def partition_pin_off_edge(block):
    # The layout stays as it is; the pin moves in a copy of the partition's LEF
    return None


def move_lef_pin(text, name, dx):
    """Partition LEF with one pin moved west by dx um, off its edge."""
    block = re.search(r"\n  PIN " + re.escape(name) + r"\n.*?\n  END " + re.escape(name) + r"\n", text, re.S)
    if block is None:
        raise RuntimeError(f"no pin {name} in the partition LEF")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 - dx:.3f} {y1} {x2 - dx:.3f} {y2} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


CASES = [
    (flip_partition, "partition u_engine_ne orientation"),
    (widen_channel, "channel west"),
    (cell_in_keepout, "keep-out free of cells"),
    (drop_m5_obstruction, "keep-out obstruction M5"),
    (pin_on_east_edge, "pin sides"),
    (wire_through_keepout, "keep-out free of signal routing on M1 to M7"),
    (signal_on_m8, "signal wires on M2 to M7"),
    (move_m7_strap, "M7 straps alike in every partition frame"),
    (routing_to_m8, "signal routing layers"),
    (square_die, "aspect"),
]

# Faults of the targets that --goals and --spine-pins add
GOAL_CASES = [
    (die_over_area, "die area goal"),
]
SPINE_PIN_CASES = [
    (partition_pin_off_edge, "partition pins on the spine edge"),
]

# Faults of the spare groups, where the configuration asks for them. A case
# without an expected line must pass. The last item adds names to the list
# of used spares.
SPARE_CASES = [
    (spare_faults.group_removed, "spare group numbers", None),
    (spare_faults.core_group_away, "spare reach", None),
    (spare_faults.band_group_away, "spare reach in the north band", None),
    (spare_faults.group_in_held_section, "spare held section", None),
    (spare_faults.staging_groups_removed, "spare groups near the staging registers", None),
    (spare_faults.group_overlapped, "spare overlaps", None),
    (spare_faults.spare_resized, "spare masters", None),
    (spare_faults.spare_low_vt, "spare threshold voltage", None),
    (spare_faults.stray_spare, "spare names", None),
    (spare_faults.reach_setting_wider, "spare reach setting", None),
    (spare_faults.spare_placed, "spare placement", None),
    (spare_faults.input_untied, "spare ties", None),
    (spare_faults.output_loaded, "spare loads", None),
    (spare_faults.group_used, None, lambda block: [spare_faults.first_group_name(block)]),
    (spare_faults.unknown_group_named, "spare used list", lambda block: ["spare_999"]),
]


def main():
    parser = argparse.ArgumentParser(description="Faults for the top floorplan check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--goals")
    parser.add_argument("--spine-pins", action="store_true")
    parser.add_argument("--used-spares")
    parser.add_argument("--held-file", help="held spine section that the layout's own global route gave")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    held = {"TOP_SPARE_HELD_Y": " ".join(open(args.held_file).read().split())} if args.held_file else {}
    settings = config_text(args.config, held)
    spare_faults.load_used(args.used_spares)
    options = (["--goals", args.goals] if args.goals else []) + (["--spine-pins"] if args.spine_pins else []) + \
        (["--held-file", args.held_file] if args.held_file else [])
    cases = [(fault, expected, None) for fault, expected in
             CASES + (GOAL_CASES if args.goals else []) + (SPINE_PIN_CASES if args.spine_pins else [])]
    if re.search(r"^\s*export\s+SPARE_REACH\b", settings, re.M):
        cases += SPARE_CASES

    # A routed layout has lost its keep-out obstructions to the final stage,
    # so a supply shape is drawn into the keep-out in place of removing one
    if not re.search(r"^\s*- LAYER", open(args.def_file).read(), re.M):
        print("note: the layout has no obstructions, so the keep-out fault draws a supply shape on M5", flush=True)
        cases = [(supply_in_keepout, "keep-out free of supply shapes on M1 to M7", None) if fault is drop_m5_obstruction
                 else (fault, expected, more_used) for fault, expected, more_used in cases]

    # The original must pass, or a fault proves nothing
    command = ["openroad", "-python", "-exit", CHECK, "--config", args.config, "--def", args.def_file,
               "--lef", *args.lef, *options, *spare_faults.used_options(args.used_spares, None)]
    run = subprocess.run(command, capture_output=True, text=True, timeout=900)
    failed_items = [line[5:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
    caught = run.returncode == 0 and not failed_items
    print(f"{'PASS' if caught else 'FAIL'} original: exit {run.returncode}, failed {failed_items}", flush=True)

    for fault, expected, more_used in cases:
        db = odb.dbDatabase.create()
        for path in args.lef:
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), args.def_file)
        block = db.getChip().getBlock()
        used = spare_faults.used_options(args.used_spares, os.path.join(args.work, f"{fault.__name__}.used"),
                                         more_used(block) if more_used else None)
        if fault.__module__ == spare_faults.__name__:
            changed = fault(block, settings)
        else:
            changed = fault(block)
        layout = os.path.join(args.work, f"{fault.__name__}.def")
        odb.write_def(db.getChip().getBlock(), layout)
        odb.dbDatabase.destroy(db)
        config = os.path.join(args.work, f"{fault.__name__}.mk")
        with open(config, "w") as out:
            out.write(settings + (changed or ""))
        lefs = list(args.lef)
        if fault is partition_pin_off_edge:
            original = next(path for path in lefs if os.path.basename(path) == "pce_engine.lef")
            moved = os.path.join(args.work, "pce_engine.lef")
            with open(moved, "w") as out:
                out.write(move_lef_pin(open(original).read(), "key_data[50]", 5.0))
            lefs[lefs.index(original)] = moved
        command = ["openroad", "-python", "-exit", CHECK, "--config", config, "--def", layout, "--lef", *lefs,
                   *options, *used]
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        failed_items = [line[5:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        if expected:
            ok = run.returncode != 0 and expected in failed_items
        else:
            ok = run.returncode == 0 and not failed_items
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'} {fault.__name__}: exit {run.returncode}, failed {failed_items}",
              flush=True)

    # A goals file whose include is missing must fail, not pass unread
    total = len(cases) + 1
    if args.goals:
        total += 1
        folder = os.path.join(args.work, "goals", "signoff")
        os.makedirs(folder, exist_ok=True)
        goals = os.path.join(folder, os.path.basename(args.goals))
        with open(goals, "w") as out:
            out.write('include = ["signoff/missing.limits.toml"]\n')
        options = ["--goals", goals] + (["--spine-pins"] if args.spine_pins else []) + \
            (["--held-file", args.held_file] if args.held_file else [])
        command = ["openroad", "-python", "-exit", CHECK, "--config", args.config, "--def", args.def_file,
                   "--lef", *args.lef, *options, *spare_faults.used_options(args.used_spares, None)]
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        failed_items = [line[5:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        ok = run.returncode != 0 and "goals" in failed_items
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'} goals_include_missing: exit {run.returncode}, failed {failed_items}",
              flush=True)
    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


sys.exit(main())
