import os
import re
import sys

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
KEEPOUT_WIDTH = 1 / 5
KEEPOUT_HEIGHT = 1 / 4
TOP_SIGNAL_LEVEL = 7
LOWEST_OVER_KEEPOUT = 5
CHANNEL = 4.0
SLVT_SHARE = float(os.environ.get("SLVT_SHARE", "0.32"))
STAGE_TO_CHANNEL = 40.0
RING_LINK = 90.0
RING_FIELDS = {"tweak": 128, "tag": 6, "lap": 2, "key_slot": 5, "valid": 1, "schedule": 1,
               "part_first": 1, "part_last": 1, "sector_first": 1}
CHAINS = {index: "clk_core" for index in range(15)}
CHAINS[15] = "clk_media"
SIDES = [
    (r"ingress_", "west"),
    (r"egress_|clk_media$|rst_media_n$", "east"),
    (r"status_|clk_core$|rst_core_n$", "south"),
    (r"scan_", "north"),
]

results = []
PENDING_FILE = os.environ.get("PENDING", "signoff/pending")
PENDING_PREFIX = "check-floorplan/"


def read_pending(path):
    """Rows of the pending list that name one of these checks."""
    keys = set()
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith(PENDING_PREFIX):
                    keys.add(words[0][len(PENDING_PREFIX):])
    return keys


pending = read_pending(PENDING_FILE)
reported = set()
verdicts = []


def report(name, passed, detail):
    key = name.replace(" ", "-")
    reported.add(key)
    if key in pending:
        # a listed miss stays open; a listed check that passes is an error
        results.append(not passed)
        verdict = "OPEN" if not passed else "FAIL"
        detail += " (listed in the pending list)" if not passed else " (passes, but is still in the pending list)"
    else:
        results.append(passed)
        verdict = "PASS" if passed else "FAIL"
    verdicts.append(verdict)
    print(f"{verdict} {name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} not found")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise OSError(f"{path} could not be read")
    return db.getChip().getBlock()


def overlaps(box, region):
    return box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3] and box.yMax() > region[1]


def physical_only(master):
    """Fill and tap cells, which carry no logic."""
    return master.getName().startswith(("FILLER", "TAPCELL", "DECAP"))


def area_of(block):
    """Cell and macro area over the core area; fill is left out, so that the
    final layout's figure compares with the placed one's."""
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("FILLER"):
            continue
        cells += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return cells / (core.dx() * core.dy())


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def first_input(inst, preferred):
    for name in preferred:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


def root_port(iterm):
    """Port behind a pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        inst = driver_of(net)
        if inst is None:
            return None
        source = first_input(inst, ["CLK", "A"])
        if source is None:
            return None
        net = source.getNet()
    return None


def is_buffer(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and inst.findITerm("CLK") is None


def next_scan_pin(net):
    """Scan output port or next scan flop reached from a chain net, through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [(bterm, None) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append((None, iterm.getInst()))
            elif is_buffer(iterm.getInst()):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
                if output.getNet() is not None:
                    queue.append(output.getNet())
    return found[0] if len(found) == 1 else (None, None)


def is_first_stage(flop):
    """A flop whose data comes straight from a flop of another clock."""
    net = flop.findITerm("D").getNet()
    for _ in range(4):
        if net is None:
            return False
        source = driver_of(net)
        if source is None:
            return False
        if source.findITerm("CLK") is not None:
            return root_port(source.findITerm("CLK")) != root_port(flop.findITerm("CLK"))
        if not is_buffer(source):
            return False
        net = first_input(source, ["A"]).getNet()
    return False


def ring_stage(name):
    """Stage of a ring register: slice s of a ring-level vector is stage s."""
    name = name.replace("\\", "")
    match = re.match(r"u_ring\.u_stage([0-4])\.", name)
    if match:
        return None if ".u_keys.u_ram_" in name else int(match.group(1))
    match = re.match(r"u_ring\.(sub|round)_([a-z_]+)\[([0-9]+)\]", name)
    if match and match.group(2) in RING_FIELDS:
        return int(match.group(3)) // RING_FIELDS[match.group(2)]
    return None


def box_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py STAGE_DIR [CONFIG] [STAGE]")
        return 2
    stage_dir = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk"
    stage = sys.argv[3] if len(sys.argv) > 3 else "place"
    try:
        floorplan = load(os.path.join(stage_dir, "floorplan.odb"))
        block = load(os.path.join(stage_dir, f"{stage}.odb"))
        settings = read_settings(config)
    except OSError as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 2

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    tech = block.getTech() if hasattr(block, "getTech") else block.getDataBase().getTech()

    # outline and utilization
    report("outline", abs(width - 2 * height) <= 2, f"die {width / dbu:.3f} x {height / dbu:.3f} um")
    utilization = area_of(floorplan)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.2f}% at floorplan, {100 * area_of(block):.2f}% at {stage}, target {100 * UTILIZATION:.0f}%")

    # threshold-voltage share of the standard cells, fill and taps left out
    flavours = [re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName()) for inst in block.getInsts()
                if not physical_only(inst.getMaster())]
    flavours = [match.group(1) for match in flavours if match]
    slvt = flavours.count("SL") / len(flavours) if flavours else 1.0
    report("SLVT share", bool(flavours) and slvt <= SLVT_SHARE,
           f"{100 * slvt:.1f}% of {len(flavours)} cells, at most {100 * SLVT_SHARE:.0f}%")

    # keep-out
    region = (die.xMax() - width * KEEPOUT_WIDTH, die.yMax() - height * KEEPOUT_HEIGHT, die.xMax(), die.yMax())
    inner = (region[0] + 1, region[1] + 1, region[2] - 1, region[3] - 1)

    def covers(box):
        return box.xMin() <= region[0] + 1 and box.yMin() <= region[1] + 1 and box.xMax() >= region[2] - 1 and box.yMax() >= region[3] - 1

    blockages = [blockage for blockage in block.getBlockages() if covers(blockage.getBBox())]
    report("keep-out placement blockage", bool(blockages), f"{len(blockages)} covering the north-east fifth by quarter")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and covers(obstruction.getBBox())}
    missing = [name for name in ("M1", "M2", "M3", "M4") if name not in layers]
    report("keep-out routing blockages", not missing, f"missing on {' '.join(missing)}" if missing else "M1 to M4")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), inner)]
    report("keep-out rows", not rows, f"{len(rows)} rows inside")
    insts = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), inner)]
    report("keep-out instances", not insts, f"{len(insts)} inside{': ' + ' '.join(insts[:5]) if insts else ''}")

    low_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechVia().getBottomLayer() if shape.isVia() and shape.getTechVia() else shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() < LOWEST_OVER_KEEPOUT and overlaps(shape, inner):
                    low_shapes += 1
        if net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.layer.getRoutingLevel() < LOWEST_OVER_KEEPOUT and overlaps(shape.shape, inner):
                        low_shapes += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() < LOWEST_OVER_KEEPOUT and overlaps(box, inner):
                    low_shapes += 1
    report("keep-out wiring", low_shapes == 0, f"{low_shapes} shapes below M5 inside")

    # pin sides
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        wanted = next((edge for pattern, edge in SIDES if re.match(pattern, name)), None)
        if side != wanted or (side == "north" and box.xMax() > region[0]):
            wrong.append(f"{name}({side})")
    report("pin sides", not wrong, f"{len(wrong)} misplaced{': ' + ' '.join(wrong[:5]) if wrong else ''}")

    # macros: placed, fixed, pin edge facing a free channel
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macros fixed", bool(macros) and not unfixed, f"{len(macros)} macros, {len(unfixed)} not fixed")
    facing = {}
    for inst in macros:
        boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        centre = sum(box.xMin() + box.xMax() for box in boxes) / len(boxes)
        facing[inst.getName()] = "west" if centre < inst.getBBox().xMin() + inst.getBBox().xMax() else "east"
    blocked = []
    core = block.getCoreArea()
    margin = int(CHANNEL * dbu)
    for inst in macros:
        box = inst.getBBox()
        if facing[inst.getName()] == "west":
            strip = (box.xMin() - margin, box.yMin(), box.xMin(), box.yMax())
        else:
            strip = (box.xMax(), box.yMin(), box.xMax() + margin, box.yMax())
        inside_core = strip[0] >= core.xMin() and strip[2] <= core.xMax()
        neighbours = [other.getName() for other in macros if other is not inst and overlaps(other.getBBox(), strip)]
        if not inside_core or neighbours:
            blocked.append(inst.getName())
    pairs = []
    for inst in macros:
        match = re.match(r"(.*u_keys\.u_ram_)lo(\.u_macro)$", inst.getName())
        if match:
            pairs.append((inst.getName(), match.group(1) + "hi" + match.group(2)))
    pairs += [("u_staging.u_ram0.u_macro", "u_staging.u_ram1.u_macro"),
              ("u_staging.u_ram2.u_macro", "u_staging.u_ram3.u_macro")]
    apart = []
    for left, right in pairs:
        if left not in facing or right not in facing:
            apart.append(f"{left} or {right} missing")
            continue
        left_box, right_box = block.findInst(left).getBBox(), block.findInst(right).getBBox()
        if left_box.xMin() > right_box.xMin():
            left, right = right, left
        left_box, right_box = block.findInst(left).getBBox(), block.findInst(right).getBBox()
        gap = (right_box.xMin() - left_box.xMax()) / dbu
        level = left_box.yMin() < right_box.yMax() and right_box.yMin() < left_box.yMax()
        if facing[left] != "east" or facing[right] != "west" or not level or not CHANNEL <= gap <= 4 * CHANNEL:
            apart.append(f"{left}/{right}")
    report("macro orientation", not blocked and not apart,
           f"{len(macros) - len(blocked)} of {len(macros)} pin edges on a free channel, "
           f"{len(pairs) - len(apart)} of {len(pairs)} pairs facing"
           + (f"; blocked {' '.join(blocked[:3])}" if blocked else "") + (f"; apart {' '.join(apart[:3])}" if apart else ""))

    # ring as a loop: each stage's registers near its key pair's pin channel,
    # short links between stages
    sums = {stage: [0.0, 0.0, 0] for stage in range(5)}
    for inst in block.getInsts():
        if inst.findITerm("CLK") is None or inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        stage = ring_stage(inst.getName())
        if stage is not None:
            box = inst.getBBox()
            sums[stage][0] += (box.xMin() + box.xMax()) / 2 / dbu
            sums[stage][1] += (box.yMin() + box.yMax()) / 2 / dbu
            sums[stage][2] += 1
    centroids = {}
    far = []
    for stage, (x, y, count) in sums.items():
        low = block.findInst(f"u_ring.u_stage{stage}.u_keys.u_ram_lo.u_macro")
        high = block.findInst(f"u_ring.u_stage{stage}.u_keys.u_ram_hi.u_macro")
        if count == 0 or low is None or high is None:
            far.append(f"stage {stage} not found")
            continue
        left, right = sorted((low.getBBox(), high.getBBox()), key=lambda box: box.xMin())
        channel = (left.xMax() / dbu, min(left.yMin(), right.yMin()) / dbu, right.xMin() / dbu,
                   max(left.yMax(), right.yMax()) / dbu)
        centroids[stage] = (x / count, y / count)
        distance = box_distance(x / count, y / count, channel)
        print(f"  ring stage {stage}: {count} registers at {x / count:.1f}, {y / count:.1f} um, "
              f"{distance:.1f} um from its key pair's channel at x {channel[0]:.1f}-{channel[2]:.1f}")
        if distance > STAGE_TO_CHANNEL:
            far.append(f"stage {stage} {distance:.1f} um from its channel")
    links = []
    for stage in range(5):
        following = (stage + 1) % 5
        if stage in centroids and following in centroids:
            (x0, y0), (x1, y1) = centroids[stage], centroids[following]
            length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
            links.append(f"{stage}-{following} {length:.1f}")
            if length > RING_LINK:
                far.append(f"link {stage} to {following} {length:.1f} um")
    report("ring loop", not far,
           f"links {', '.join(links)} um (at most {RING_LINK:.0f}), stages within {STAGE_TO_CHANNEL:.0f} um "
           f"of their channels" + (f"; {'; '.join(far)}" if far else ""))

    # spare cells
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    logic = [inst for inst in block.getInsts() if not physical_only(inst.getMaster()) and not inst.getMaster().isBlock()]
    unfixed = [inst.getName() for inst in spares if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith("SDFH")]
    report("spare cells", bool(spares) and not unfixed,
           f"{len(spares)} spare cells ({len(spare_flops)} scan flops), {100 * len(spares) / max(len(logic), 1):.2f}% of "
           f"{len(logic)} cells, {len(unfixed)} not fixed")

    # scan chains
    traced = {}
    problems = []
    for index, domain in CHAINS.items():
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{index}] unconnected")
            continue
        net = start.getNet()
        flops = []
        while True:
            end, flop = next_scan_pin(net)
            if end is not None:
                break
            if flop is None or flop in flops:
                problems.append(f"chain {index} broken after {len(flops)} flops")
                break
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {index} open at {flop.getName()}")
                break
        if end is None:
            continue
        if end.getName() != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end.getName()}")
        domains = {root_port(flop.findITerm("CLK")) for flop in flops}
        if domains != {domain}:
            problems.append(f"chain {index} clocked by {' '.join(sorted(str(name) for name in domains))}")
        if flops and is_first_stage(flops[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1].getName()}")
        enables = {root_port(flop.findITerm("SE")) for flop in flops}
        if enables != {"scan_en"}:
            problems.append(f"chain {index} enabled by {' '.join(sorted(str(name) for name in enables))}")
        traced[index] = len(flops)
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if sum(traced.values()) != len(scan_flops):
        problems.append(f"{len(scan_flops) - sum(traced.values())} scan flops on no chain")
    core_chains = sum(1 for index in traced if CHAINS[index] == "clk_core")
    report("scan chains", len(traced) == 16 and not problems,
           f"{len(traced)} chains ({core_chains} clk_core, {len(traced) - core_chains} clk_media), "
           f"{sum(traced.values())} flops, lengths {min(traced.values(), default=0)} to {max(traced.values(), default=0)}"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))

    # routing layers
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    settings_ok = low in levels and high in levels and levels[high] <= TOP_SIGNAL_LEVEL
    report("signal layer settings", settings_ok, f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high} in {config}")
    high_signal = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    high_signal += 1
        if net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                        high_signal += 1
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    high_signal += 1
    supply_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                supply_pins.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    report("power-only layers", high_signal == 0 and supply_pins == {"M9"},
           f"{high_signal} signal shapes above M7, supply pins on {' '.join(sorted(supply_pins)) or 'nothing'}")

    for key in sorted(pending - reported):
        report(f"pending row {PENDING_PREFIX}{key}", False, "names no check of this script")
    failed = verdicts.count("FAIL")
    print(f"{verdicts.count('PASS')} passed, {verdicts.count('OPEN')} open, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
