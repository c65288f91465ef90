"""Spare cell checks of a placed level."""

import collections
import fnmatch
import math
import os
import re

# Cells of one group by type, the tie cell included
GROUP_TYPES = {"TIELO": 1, "INV": 2, "BUF": 1, "NAND2": 2, "NOR2": 2, "NAND3": 1, "NOR3": 1,
               "AOI22": 1, "OAI22": 1, "AO22": 1, "DFFHQN": 1}
TIE_TYPE = "TIELO"
SPARE_VT = "R"
SPARE_REACH_UM = 25.0
STAGING_REGISTERS = "u_axi_slave.u_row_staging.*lane_q*"
STAGING_GROUPS = 6

SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z0-9_]+)$")
MASTER_NAME = re.compile(r"([A-Z0-9]+?)x(p?\d+[a-z0-9]*)_ASAP7_75t_([A-Z]+)$")
FLOW_MK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "flow.mk")

Cell = collections.namedtuple("Cell", "master status box")
Master = collections.namedtuple("Master", "lef_class width height inputs outputs")


class Layout:
    """Cells, nets and masters of a level, in microns and DEF terms."""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.masters = {}

    def net_of(self):
        """Net of every connected terminal."""
        found = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                found[terminal] = net
        return found


def layout_from_def(design, masters):
    """Layout from the partition check's DEF and LEF readers."""
    layout = Layout()
    dbu = design["dbu"]
    for name, info in masters.items():
        width, height = info["size"] or (0.0, 0.0)
        pins = info.get("pins", {})
        layout.masters[name] = Master(info["class"], width, height,
                                      tuple(p for p, (direction, use) in pins.items()
                                            if direction == "INPUT" and use not in ("POWER", "GROUND")),
                                      tuple(p for p, (direction, use) in pins.items()
                                            if direction == "OUTPUT" and use not in ("POWER", "GROUND")))
    for name, (master, status, x, y, orientation) in design["components"].items():
        known = layout.masters.get(master)
        width, height = (known.width, known.height) if known else (0.0, 0.0)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout.cells[name] = Cell(master, status, (x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    layout.nets = {net: list(terminals) for net, terminals in design["nets"].items()}
    return layout


def layout_from_block(block):
    """Layout from an OpenDB block and the libraries of its database."""
    layout = Layout()
    dbu = block.getDbUnitsPerMicron()
    statuses = {"FIRM": "FIXED", "LOCKED": "FIXED", "SUGGESTED": "PLACED", "NONE": "UNPLACED"}
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            inputs, outputs = [], []
            for term in master.getMTerms():
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                if term.getIoType() == "INPUT":
                    inputs.append(term.getName())
                elif term.getIoType() == "OUTPUT":
                    outputs.append(term.getName())
            layout.masters[master.getName()] = Master(master.getType().replace("_", " "), master.getWidth() / dbu,
                                                      master.getHeight() / dbu, tuple(inputs), tuple(outputs))
    for inst in block.getInsts():
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        layout.cells[inst.getName()] = Cell(inst.getMaster().getName(), statuses.get(status, status),
                                            (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for net in block.getNets():
        terminals = [(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()]
        terminals += [("PIN", term.getName()) for term in net.getBTerms()]
        layout.nets[net.getName()] = terminals
    return layout


def read_dont_use(path=FLOW_MK):
    """Patterns of ENGINE_DONT_USE in the flow's make file, or None."""
    if not os.path.exists(path):
        return None
    for line in open(path):
        match = re.match(r"\s*ENGINE_DONT_USE\s*:?=\s*(.*)", line)
        if match:
            return match.group(1).split()
    return None


def spare_cells(layout):
    """Spare cells by group number, and names that start as spares but fit no group."""
    groups = collections.defaultdict(dict)
    stray = []
    for name in layout.cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][name] = match.group(2)
        else:
            stray.append(name)
    return groups, sorted(stray)


def cell_type(master):
    match = MASTER_NAME.match(master)
    return (match.group(1), match.group(3)) if match else (None, None)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(box, other):
    return (box[0] < other[2] - 1e-4 and other[0] < box[2] - 1e-4
            and box[1] < other[3] - 1e-4 and other[1] < box[3] - 1e-4)


def listing(items, limit=5):
    items = list(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check_spares(layout, settings, report, dont_use=None, used_file=None, band_above=None, held=None, staging=False):
    """Run the spare checks, calling report(passed, name, detail) for each.
    used_file lists the spares that an ECO has used, band_above is the south
    edge of the dense north band and held the box that no spare may
    overlap, both in microns. Returns the spare cell names."""
    reach = float(settings["SPARE_REACH"])
    report(reach == SPARE_REACH_UM, "spare reach setting", f"SPARE_REACH {reach:g} um, {SPARE_REACH_UM:g} um specified")
    groups, stray = spare_cells(layout)
    spares = {name for members in groups.values() for name in members} | set(stray)

    # Group contents and numbering
    report(bool(groups) and not stray, "spare names",
           f"{len(spares)} cells named spare_NNN_<role> in {len(groups)} groups"
           + (f", names that fit no group: {listing(stray)}" if stray else ""))
    expected = collections.Counter(GROUP_TYPES)
    whole, broken = {}, []
    for number in sorted(groups):
        members = groups[number]
        found = collections.Counter(cell_type(layout.cells[name].master)[0] for name in members)
        if found == expected:
            whole[number] = members
        else:
            missing = expected - found
            extra = found - expected
            broken.append(f"spare_{number:03d} (missing {dict(missing) or 'none'}, extra {dict(extra) or 'none'})")
    by_master = collections.Counter(layout.cells[name].master for name in spares)
    report(bool(groups) and not broken, "spare groups",
           f"{len(whole)} whole of {len(groups)}, {sum(GROUP_TYPES.values())} cells each with the tie; "
           f"{len(spares)} cells: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
           + (f"; not whole: {listing(broken, 3)}" if broken else ""))
    gaps = sorted(set(range(max(groups, default=-1) + 1)) - set(groups))
    report(bool(groups) and not gaps, "spare group numbers",
           f"000 to {max(groups, default=0):03d}" + (f", missing {listing(f'{n:03d}' for n in gaps)}" if gaps else ""))

    # Each group abutting in one row
    scattered = []
    boxes = {}
    for number, members in groups.items():
        cells = sorted((layout.cells[name].box for name in members), key=lambda box: box[0])
        rows = {round(box[1], 3) for box in cells}
        joined = all(abs(a[2] - b[0]) < 1e-3 for a, b in zip(cells, cells[1:]))
        if len(rows) != 1 or not joined:
            scattered.append(f"spare_{number:03d}")
        boxes[number] = (min(b[0] for b in cells), min(b[1] for b in cells),
                         max(b[2] for b in cells), max(b[3] for b in cells))
    report(bool(groups) and not scattered, "spare group rows",
           f"{len(groups) - len(scattered)} of {len(groups)} groups abut in one row"
           + (f", not: {listing(scattered)}" if scattered else ""))

    # Spares clear of each other, of macros and of fixed cells
    bins = collections.defaultdict(list)
    for name, cell in layout.cells.items():
        master = layout.masters.get(cell.master)
        if name in spares or cell.status == "FIXED" or (master and master.lef_class.startswith("BLOCK")):
            for i in range(int(cell.box[0] // 10), int(cell.box[2] // 10) + 1):
                for j in range(int(cell.box[1] // 10), int(cell.box[3] // 10) + 1):
                    bins[i, j].append(name)
    clashes = set()
    for name in spares:
        box = layout.cells[name].box
        for i in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for j in range(int(box[1] // 10), int(box[3] // 10) + 1):
                for other in bins[i, j]:
                    if other != name and overlaps(box, layout.cells[other].box):
                        clashes.add(" over ".join(sorted((name, other))))
    report(bool(spares) and not clashes, "spare overlaps",
           f"{len(clashes)} pairs of a spare and another spare, a macro or a fixed cell overlap"
           + (f": {listing(sorted(clashes), 3)}" if clashes else ""))

    # Sizes: the smallest allowed master of each type, RVT
    if dont_use is None:
        report(False, "spare dont-use list", f"no ENGINE_DONT_USE in {os.path.relpath(FLOW_MK)}")
        dont_use = []
    smallest = {}
    for name, master in layout.masters.items():
        kind, vt = cell_type(name)
        if kind not in GROUP_TYPES or vt != SPARE_VT or not master.lef_class.startswith("CORE"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        area = round(master.width * master.height, 6)
        best = smallest.get(kind)
        if best is None or area < best[0]:
            smallest[kind] = (area, {name})
        elif area == best[0]:
            best[1].add(name)
    absent = sorted(set(GROUP_TYPES) - set(smallest))
    oversized = [f"{name} is {layout.cells[name].master}" for name in sorted(spares)
                 if cell_type(layout.cells[name].master)[0] in smallest
                 and layout.cells[name].master not in smallest[cell_type(layout.cells[name].master)[0]][1]]
    report(not absent and not oversized and bool(spares), "spare masters",
           "smallest allowed: " + ", ".join(sorted(n for area, names in smallest.values() for n in names))
           + f" (dont-use {' '.join(dont_use)})"
           + (f"; no allowed master of {' '.join(absent)}" if absent else "")
           + (f"; larger: {listing(oversized)}" if oversized else ""))
    other_vt = [f"{name} is {layout.cells[name].master}" for name in sorted(spares)
                if cell_type(layout.cells[name].master)[1] != SPARE_VT]
    report(bool(spares) and not other_vt, "spare threshold voltage",
           f"{len(spares) - len(other_vt)} of {len(spares)} spares RVT" + (f"; not: {listing(other_vt)}" if other_vt else ""))

    # Placement status
    loose = [f"{name} {layout.cells[name].status}" for name in sorted(spares) if layout.cells[name].status != "FIXED"]
    report(bool(spares) and not loose, "spare placement",
           f"{len(spares) - len(loose)} of {len(spares)} spares FIXED" + (f"; not: {listing(loose)}" if loose else ""))

    # Reach from every standard cell to the nearest whole group
    centres = {number: centre(boxes[number]) for number in whole}
    dense_reach = reach / math.sqrt(2.0)
    worst = {"core": (0.0, None), "band": (0.0, None)}
    counted = {"core": 0, "band": 0}
    far = {"core": [], "band": []}
    for name, cell in layout.cells.items():
        master = layout.masters.get(cell.master)
        if name in spares or master is None or not master.lef_class.startswith("CORE") or master.lef_class == "CORE SPACER":
            continue
        x, y = centre(cell.box)
        region = "band" if band_above is not None and y > band_above else "core"
        limit = dense_reach if region == "band" else reach
        distance = min((math.hypot(x - gx, y - gy) for gx, gy in centres.values()), default=math.inf)
        counted[region] += 1
        if distance > worst[region][0]:
            worst[region] = (distance, name)
        if distance > limit:
            far[region].append(f"{name} {distance:.2f} um")
    for region, label, limit in (("core", "spare reach", reach), ("band", "spare reach in the north band", dense_reach)):
        if region == "band" and band_above is None:
            continue
        distance, name = worst[region]
        where = ""
        if band_above is not None:
            where = f" {'north' if region == 'band' else 'south'} of y = {band_above:.3f} um"
        report(counted[region] > 0 and bool(centres) and not far[region], label,
               f"{counted[region]} standard cells{where} within {limit:.2f} um of a whole group, "
               f"worst {distance:.2f} um ({name})"
               + (f"; {len(far[region])} beyond: {listing(far[region], 3)}" if far[region] else ""))

    # Groups near the staging registers
    if staging:
        registers = [centre(cell.box) for name, cell in layout.cells.items()
                     if fnmatch.fnmatchcase(name, STAGING_REGISTERS)]
        near = sorted(f"spare_{number:03d}" for number, (gx, gy) in centres.items()
                      if any(math.hypot(gx - x, gy - y) <= reach for x, y in registers))
        report(bool(registers) and len(near) >= STAGING_GROUPS, "spare groups near the staging registers",
               f"{len(near)} whole groups within {reach:.0f} um of {len(registers)} staging registers, "
               f"at least {STAGING_GROUPS}: {' '.join(near)}")

    # The held spine section
    if held is not None:
        inside = sorted(name for name in spares if overlaps(layout.cells[name].box, held))
        section = f"x {held[0]:.3f} to {held[2]:.3f}, y {held[1]:.3f} to {held[3]:.3f} um"
        report(bool(spares) and not inside, "spare held section",
               f"no spare in {section}" if not inside else f"{len(inside)} spares in {section}: {listing(inside)}")

    # Ties and loads, leaving out what an ECO has used
    used = []
    if used_file is not None:
        if os.path.isfile(used_file):
            used = [line.strip() for line in open(used_file) if line.strip()]
            unknown = [name for name in used if not any(member == name or member.startswith(name + "_") for member in spares)]
            report(not unknown, "spare used list", f"{len(used)} from {used_file} left out of the tie and load checks: "
                   + listing(used, 30) + (f"; naming no spare: {' '.join(unknown)}" if unknown else ""))
        else:
            report(False, "spare used list", f"{used_file} not found")

    def is_used(name):
        return any(name == item or name.startswith(item + "_") for item in used)

    net_of = layout.net_of()
    untied, loaded, tie_faults = [], [], []
    checked = 0
    for number, members in sorted(groups.items()):
        if is_used(f"spare_{number:03d}"):
            continue
        ties = [name for name in members if cell_type(layout.cells[name].master)[0] == TIE_TYPE]
        tie_outputs = [(name, pin) for name in ties
                       for pin in getattr(layout.masters.get(layout.cells[name].master), "outputs", ())]
        tie_net = net_of.get(tie_outputs[0]) if len(tie_outputs) == 1 else None
        allowed = set(tie_outputs)
        for name in sorted(members):
            master = layout.masters.get(layout.cells[name].master)
            if is_used(name):
                allowed.update((name, pin) for pin in (master.inputs if master else ()))
                continue
            if name in ties:
                continue
            checked += 1
            for pin in master.inputs if master else ():
                allowed.add((name, pin))
                if tie_net is None or net_of.get((name, pin)) != tie_net:
                    untied.append(f"{name} {pin}")
            for pin in master.outputs if master else ():
                net = net_of.get((name, pin))
                if net is not None and len(layout.nets[net]) > 1:
                    loaded.append(f"{name} {pin} drives {net}")
        if tie_net is None:
            tie_faults.append(f"spare_{number:03d} has no single tie output on a net")
        else:
            others = [f"{inst} {pin}" for inst, pin in layout.nets[tie_net] if (inst, pin) not in allowed]
            if others:
                tie_faults.append(f"{tie_net} reaches {listing(others, 3)}")
    report(checked > 0 and not untied and not tie_faults, "spare ties",
           f"every input of {checked} spares on its group's tie net"
           + (f"; untied: {listing(untied)}" if untied else "") + (f"; {listing(tie_faults, 3)}" if tie_faults else ""))
    report(checked > 0 and not loaded, "spare loads",
           f"outputs of {checked} spares drive nothing" + (f"; {listing(loaded)}" if loaded else ""))
    return spares
