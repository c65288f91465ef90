"""Spare cell faults on an OpenDB block."""

import math
import re

import odb

SPARE_NAME = re.compile(r"spare_(\d{3})_")
STAGING_REGISTERS = re.compile(r"u_axi_slave\.u_row_staging\..*lane_q")

# Spares that an ECO has used, which the faults leave alone
USED = set()


def groups(block):
    """Instances of each spare group by number."""
    found = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            found.setdefault(int(match.group(1)), []).append(inst)
    if not found:
        raise RuntimeError("no spare groups in the layout")
    return found


def load_used(path):
    USED.clear()
    if path:
        USED.update(line.strip() for line in open(path) if line.strip())


def used_options(used_file, copy, more=None):
    """Check options naming the used spares, with more names in a copy of the list."""
    if not more:
        return ["--used-spares", used_file] if used_file else []
    with open(copy, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(USED) + more))
    return ["--used-spares", copy]


def first_group(block):
    """Lowest-numbered group with no used cell."""
    for number, members in sorted(groups(block).items()):
        names = {f"spare_{number:03d}"} | {inst.getName() for inst in members}
        if not names & USED:
            return number, members
    raise RuntimeError("every spare group is used")


def first_group_name(block):
    return f"spare_{first_group(block)[0]:03d}"


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def group_centre(members):
    boxes = [inst.getBBox() for inst in members]
    return ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
            (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2)


def north_edge(block):
    """The partitions' north edge at the top, or None in a partition."""
    edges = [inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "pce_engine"]
    return max(edges) if edges else None


def move_group(members, dx, dy):
    for inst in members:
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + dx, y + dy)
        inst.setPlacementStatus(status)


def remove_group(block, members):
    nets = {term.getNet().getName() for inst in members for term in inst.getITerms()
            if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL"}
    for inst in members:
        odb.dbInst.destroy(inst)
    for name in nets:
        net = block.findNet(name)
        if net is not None and not net.getITerms():
            odb.dbNet.destroy(net)


def sole_cover(block, band):
    """Group that is the only one within reach of the most standard cells
    of the region (band True: the north band), with the reach used."""
    dbu = block.getDbUnitsPerMicron()
    edge = north_edge(block)
    reach = 25 * dbu / (math.sqrt(2.0) if band else 1.0)
    centres = {number: group_centre(members) for number, members in groups(block).items()}
    counts = {number: 0 for number in centres}
    for inst in block.getInsts():
        if SPARE_NAME.match(inst.getName()) or not inst.getMaster().isCore():
            continue
        x, y = centre(inst.getBBox())
        if (edge is not None and y > edge) != band:
            continue
        near = [number for number, (gx, gy) in centres.items() if math.hypot(x - gx, y - gy) <= reach]
        if len(near) == 1:
            counts[near[0]] += 1
    number = max(counts, key=counts.get)
    if counts[number] == 0:
        raise RuntimeError("every cell of the region is within reach of two groups")
    return number, centres


def group_away(block, band=False):
    # Take the group that alone covers the most cells beside the farthest
    # other group, two rows up so that it keeps its orientation
    number, centres = sole_cover(block, band)
    x, y = centres[number]
    far = max((other for other in centres if other != number),
              key=lambda other: math.hypot(centres[other][0] - x, centres[other][1] - y))
    members = groups(block)[number]
    row = members[0].getMaster().getHeight()
    move_group(members, round(centres[far][0] - x), round(centres[far][1] - y) + 2 * row)


def band_group_away(block, settings=None):
    group_away(block, band=True)


def core_group_away(block, settings=None):
    group_away(block, band=False)


def group_removed(block, settings=None):
    # A group from the middle of the numbering
    found = groups(block)
    remove_group(block, found[sorted(found)[len(found) // 2]])


def group_overlapped(block, settings=None):
    # The second group onto the first, 2 um east along its row
    found = groups(block)
    first, second = sorted(found)[:2]
    x, y = group_centre(found[first])
    gx, gy = group_centre(found[second])
    move_group(found[second], round(x - gx + 2 * block.getDbUnitsPerMicron()), round(y - gy))


def spare_resized(block, settings=None):
    inst = next(inst for inst in first_group(block)[1] if inst.getMaster().getName().startswith("NAND2x1_"))
    larger = block.getDb().findMaster("NAND2x2_ASAP7_75t_R")
    if larger is None or not inst.swapMaster(larger):
        raise RuntimeError(f"cannot resize {inst.getName()}")


def spare_low_vt(block, settings=None):
    inst = next(inst for inst in first_group(block)[1] if inst.getMaster().getName().startswith("NAND2x1_"))
    other = block.getDb().findMaster("NAND2x1_ASAP7_75t_L")
    if other is None or not inst.swapMaster(other):
        raise RuntimeError(f"cannot swap {inst.getName()} to LVT")


def stray_spare(block, settings=None):
    # An inverter named as a spare but outside the group naming
    inst = odb.dbInst.create(block, block.getDb().findMaster("INVx1_ASAP7_75t_R"), "spare_extra")
    x, y = first_group(block)[1][0].getLocation()
    inst.setLocation(x, y + 4 * inst.getMaster().getHeight())
    inst.setPlacementStatus("FIRM")


def reach_setting_wider(block, settings=None):
    return "export SPARE_REACH = 30\n"


def spare_placed(block, settings=None):
    first_group(block)[1][0].setPlacementStatus("PLACED")


def input_untied(block, settings=None):
    inst = next(inst for inst in first_group(block)[1] if inst.getMaster().getName().startswith("NAND2x1_"))
    inst.findITerm("B").disconnect()


def output_loaded(block, settings=None):
    # The first inverter drives the second, as an ECO would wire them
    first, second = [inst for inst in first_group(block)[1] if inst.getMaster().getName().startswith("INVx1_")]
    net = odb.dbNet.create(block, "spare_fault_load")
    second.findITerm("A").disconnect()
    first.findITerm("Y").connect(net)
    second.findITerm("A").connect(net)


def group_used(block, settings=None):
    input_untied(block)
    output_loaded(block)


def group_in_held_section(block, settings):
    # The first group into the middle of the spine between the north
    # partitions and of the held section, on a row of its own orientation
    low, high = (float(value) for value in re.search(r"TOP_SPARE_HELD_Y\s*=\s*(\S+) (\S+)", settings).groups())
    dbu = block.getDbUnitsPerMicron()
    middle_y = block.getDieArea().yCenter()
    north = sorted((inst.getBBox() for inst in block.getInsts()
                    if inst.getMaster().getName() == "pce_engine" and inst.getBBox().yMin() > middle_y),
                   key=lambda box: box.xMin())
    spine_middle = (north[0].xMax() + north[-1].xMin()) // 2
    members = first_group(block)[1]
    row = 2 * members[0].getMaster().getHeight()
    site = members[0].getMaster().getSite().getWidth()
    x, y = group_centre(members)
    target = round((low + high) / 2 * dbu)
    move_group(members, round((spine_middle - x) / site) * site, round((target - y) / row) * row)


def staging_groups_removed(block, settings=None):
    # Remove groups within reach of the staging registers until five are left
    dbu = block.getDbUnitsPerMicron()
    registers = [centre(inst.getBBox()) for inst in block.getInsts() if STAGING_REGISTERS.match(inst.getName())]
    if not registers:
        raise RuntimeError("no staging register")
    found = groups(block)
    near = [number for number, members in found.items()
            if any(math.hypot(group_centre(members)[0] - x, group_centre(members)[1] - y) <= 25 * dbu
                   for x, y in registers)]
    for number in sorted(near)[:max(0, len(near) - 5)]:
        remove_group(block, found[number])


def unknown_group_named(block, settings=None):
    # The layout stays as it is; the check is told of a group that is not there
    return None
