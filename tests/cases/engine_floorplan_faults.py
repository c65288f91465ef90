# Faults for the partition floorplan check
#
# Run inside OpenROAD's Python on a placed partition that passes the check:
#   openroad -python -exit tests/cases/engine_floorplan_faults.py --work DIR \
#     --config CONFIG.mk --def PLACED.def --tech-lef TECH.lef --lef CELLS.lef ... SRAM.lef
# Each case writes a copy with one fault and expects the check to fail on
# the named line. The original and an unchanged copy must pass.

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

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")


def find_inst(block, pattern):
    for inst in block.getInsts():
        if re.search(pattern, inst.getName()):
            return inst
    raise RuntimeError(f"no instance matches {pattern}")


def move_pin(block, name, dx, layer_name=None):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"no pin {name}")
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for pin in bterm.getBPins() for box in pin.getBoxes()]
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    layer = block.getDb().getTech().findLayer(layer_name) if layer_name else boxes[0][0]
    _, x1, y1, x2, y2 = boxes[0]
    odb.dbBox.create(pin, layer, x1 + dx, y1, x2 + dx, y2)
    pin.setPlacementStatus("FIRM")


def reorient(inst, orientation):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def pin_off_edge(block, settings):
    move_pin(block, "key_data[50]", -5 * block.getDbUnitsPerMicron())


def pin_on_m5(block, settings):
    move_pin(block, "result_hit", 0, "M5")


def node_sram_flipped(block, settings):
    reorient(find_inst(block, r"^u_level1\..*u_macro$"), "MX")


def rule_sram_flipped(block, settings):
    # The macro itself: the low-power partition has a clock gate of the same prefix
    reorient(find_inst(block, r"bank\\?\[3\\?\].*u_sram_low.*u_macro$"), "R0")


def scan_chain_broken(block, settings):
    # Cut the chain at a flop whose scan input comes straight from another flop
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        scan_in = inst.findITerm("SI")
        net = scan_in.getNet() if scan_in else None
        driver = net and next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver and driver.getInst().getMaster().getName().startswith("SDFH"):
            scan_in.disconnect()
            return
    raise RuntimeError("no flop fed by another flop's scan output")


def die_taller(block, settings, grow=8):
    # Grow the die and the core by 8 um at the north and the south, which
    # keeps the aspect, the pin edge and its middle and lowers the utilization
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin() - grow * dbu, die.xMax(), die.yMax() + grow * dbu))
    lines = ""
    for name in ("DIE_AREA", "CORE_AREA"):
        match = re.search(r"export\s+" + name + r"\s*\??=\s*(.*)", settings)
        x1, y1, x2, y2 = [float(value) for value in match.group(1).split()]
        lines += f"export {name} = {x1} {y1 - grow} {x2} {y2 + grow}\n"
    return lines


def routing_to_m7(block, settings):
    return "export MAX_ROUTING_LAYER = M7\n"


def die_over_area(block, settings):
    # 3 um at the north and the south take every outline within the area
    # goal's 45,400 um2 and the aspect window over it
    return die_taller(block, settings, 3)


def bank_channel_wider(block, settings):
    # Widen one channel by ten sites, which the released 18 to 22 um window
    # would still pass
    sram = max((inst for inst in block.getInsts() if re.search(r"bank\\?\[\d+\\?\].*u_sram_high", inst.getName())),
               key=lambda inst: inst.getBBox().xMax())
    x, y = sram.getLocation()
    status = sram.getPlacementStatus()
    sram.setPlacementStatus("PLACED")
    sram.setLocation(x + round(0.54 * block.getDbUnitsPerMicron()), y)
    sram.setPlacementStatus(status)


CASES = [
    (pin_off_edge, "(not: key_data[50])"),
    (pin_on_m5, "(not: result_hit)"),
    (node_sram_flipped, "macro orientations as planned"),
    (rule_sram_flipped, "macro orientations as planned"),
    (scan_chain_broken, "to scan_out["),
    (die_taller, "utilization"),
    (routing_to_m7, "routing layers"),
]

# Faults of the targets that --goals and the configured channel add
GOAL_CASES = [
    (die_over_area, "die_area_um2 goal"),
    (bank_channel_wider, ": lo west of hi across"),
]

# Faults of the spare groups, where the configuration asks for them. A case
# without an expected line must pass. The last item adds names to the list
# of used spares.
SPARE_CASES = [
    (spare_faults.group_removed, "spare group numbers", None),
    (spare_faults.core_group_away, "spare reach", None),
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


def check(config, layout, lefs, options):
    command = ["python3", CHECK, "--config", config, "--def", layout, "--lef", *lefs, *options]
    run = subprocess.run(command, capture_output=True, text=True, timeout=900)
    failed = [line[6:] for line in run.stdout.splitlines() if line.startswith("FAIL  ")]
    return run.returncode, failed


def main():
    parser = argparse.ArgumentParser(description="Faults for the partition floorplan check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--goals")
    parser.add_argument("--utilization", nargs=2)
    parser.add_argument("--used-spares")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    settings = config_text(args.config)
    spare_faults.load_used(args.used_spares)
    options = (["--goals", args.goals] if args.goals else []) + (["--utilization", *args.utilization] if args.utilization else [])
    cases = [(fault, expected, None) for fault, expected in CASES + (GOAL_CASES if args.goals else [])]
    if re.search(r"^\s*export\s+SPARE_REACH\b", settings, re.M):
        cases += SPARE_CASES
    total = len(cases) + 2 + (1 if args.goals else 0)
    caught = 0

    # The original and an unchanged copy must pass
    used = spare_faults.used_options(args.used_spares, None)
    status, failed = check(args.config, args.def_file, args.lef, options + used)
    caught += status == 0 and not failed
    print(f"{'PASS' if status == 0 and not failed else 'FAIL'} original: exit {status}, failed {failed}", flush=True)

    for fault, expected, more_used in [(None, None, None)] + cases:
        name = fault.__name__ if fault else "unchanged"
        db = odb.dbDatabase.create()
        odb.read_lef(db, args.tech_lef)
        for path in args.lef:
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), args.def_file)
        block = db.getChip().getBlock()
        used = spare_faults.used_options(args.used_spares, os.path.join(args.work, f"{name}.used"),
                                         more_used(block) if more_used else None)
        changed = fault(block, settings) if fault else None
        layout = os.path.join(args.work, f"{name}.def")
        odb.write_def(db.getChip().getBlock(), layout)
        odb.dbDatabase.destroy(db)
        config = os.path.join(args.work, f"{name}.mk")
        with open(config, "w") as out:
            out.write(settings + (changed or ""))
        status, failed = check(config, layout, args.lef, options + used)
        if expected:
            ok = status != 0 and any(expected in line for line in failed)
        else:
            ok = status == 0 and not failed
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, failed {failed}", flush=True)

    # A goals file whose include is missing must fail, not pass unread
    if args.goals:
        folder = os.path.join(args.work, "goals", "signoff")
        os.makedirs(folder, exist_ok=True)
        goals = os.path.join(folder, os.path.basename(args.goals))
        with open(goals, "w") as out:
            out.write('include = ["signoff/missing.limits.toml"]\n')
        options = ["--goals", goals] + (["--utilization", *args.utilization] if args.utilization else [])
        status, failed = check(args.config, args.def_file, args.lef, options + spare_faults.used_options(args.used_spares, None))
        ok = status != 0 and any("goals read from" in line for line in failed)
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'} goals_include_missing: exit {status}, failed {failed}", flush=True)

    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


sys.exit(main())
