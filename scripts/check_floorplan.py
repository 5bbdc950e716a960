# ==============================================================================
# check_floorplan.py : placed acq_tile against its floorplan settings
# ==============================================================================
#
# Run with: openroad -python -exit scripts/check_floorplan.py --settings FILE ODB

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

LIMITS_FILE = "signoff/acq_tile.limits.toml"
REQUIRED = ["CORE_UTILIZATION", "UTILIZATION_BAND", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "PINS_WEST", "PINS_EAST", "PINS_SOUTH", "PIN_PAIRS", "PIN_SCAN_PAIR",
            "SCAN_CHAINS", "SCAN_EXCLUDE_FROM"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ==============================================================================
# Settings
# ==============================================================================
# A make file of plain assignments. Included files are read in place, and a
# value that needs make to expand it is refused. An include path may name a
# plain variable read earlier, such as $(ACQ_ROOT).
ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
REFERENCE  = re.compile(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)")


def read_settings(path, settings):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("include "):
            included = REFERENCE.sub(lambda match: setting(settings, match.group(1)),
                                     line.split(None, 1)[1].strip())
            read_settings(included, settings)
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, operator, value = match.group(1), match.group(2), " ".join(match.group(3).split())
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value
    return settings


def setting(settings, name):
    value = settings[name]
    if "$" in value:
        raise ValueError(f"{name} = {value} needs make to expand it")
    return value


# ==============================================================================
# Database queries
# ==============================================================================
def signal_terms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def port_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def edge_of(box, die):
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.yMax() == die.yMax():
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def is_scan(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_register(master):
    return re.match(r"^sg13g2_s?df", master.getName()) is not None


def is_repeater(master):
    return re.match(r"^sg13g2_(buf|inv|dlygate)", master.getName()) is not None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def next_on_chain(net):
    """Next scan flop after a net through buffers, else the ports it reaches."""
    queue, ports = [net], []
    while queue:
        net = queue.pop(0)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                return iterm.getInst(), ports
            if is_repeater(iterm.getInst().getMaster()):
                queue.extend(output_nets(iterm.getInst()))
        ports.extend(bterm.getName() for bterm in net.getBTerms())
    return None, ports


def registers_fed_from(block, port):
    bterm = block.findBTerm(port)
    queue = [bterm.getNet()] if bterm and bterm.getNet() else []
    seen, found = set(), set()
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if is_repeater(inst.getMaster()):
                queue.extend(output_nets(inst))
            elif is_register(inst.getMaster()) and iterm.getMTerm().getName() == "D":
                found.add(inst.getName())
                queue.extend(output_nets(inst))
    return found


# ==============================================================================
# Checks
# ==============================================================================
def check_layers(report, settings, block, tech):
    with open(LIMITS_FILE, "rb") as handle:
        top_layer = tomllib.load(handle)["routing"]["top_layer"]
    lowest, highest = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getRoutingLevel() > 0}
    ok = (lowest in levels and highest == top_layer
          and levels["Metal1"] <= levels[lowest] <= levels[highest])
    report.result("routing_layers", ok,
                  f"settings {lowest}-{highest}, the tile's signals end on {top_layer}")

    stored = [block.getMinRoutingLayer(), block.getMaxRoutingLayer()]
    names = [tech.findRoutingLayer(level).getName() if level else "unset" for level in stored]
    report.result("database_layers", names == [lowest, highest],
                  f"database {names[0]}-{names[1]}, settings {lowest}-{highest}")

    top_level = levels.get(top_layer, 0)
    high_pins = [bterm.getName() for bterm in signal_terms(block)
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_level]
    report.result("pin_layers", not high_pins,
                  f"{len(high_pins)} pins above {top_layer} {' '.join(high_pins[:5])}")


def check_utilization(report, settings, block):
    dbu = block.getDbUnitsPerMicron()
    insts = block.getInsts()
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report.result("placed", not unplaced,
                  f"{len(insts) - len(unplaced)} of {len(insts)} instances placed")

    tree = [inst.getName() for inst in insts if inst.getName().startswith(("clkbuf", "clkload"))]
    report.result("before_clock_tree", not tree, f"{len(tree)} clock tree cells")

    cells = [inst for inst in insts
             if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in cells) / dbu ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    utilization = cell_area / core_area
    low, high = (float(value) for value in setting(settings, "UTILIZATION_BAND").split())
    target = float(setting(settings, "CORE_UTILIZATION"))
    report.result("utilization", low <= utilization <= high and low <= target <= high,
                  f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over "
                  f"{core_area:.0f} um2 of core), band {100 * low:.0f}-{100 * high:.0f}%, "
                  f"target {100 * target:.0f}%")


def check_pins(report, settings, block):
    die = block.getDieArea()
    plan = {edge: setting(settings, "PINS_" + edge.upper()).split()
            for edge in ("west", "east", "south")}
    misplaced = []
    heights = {}
    terms = signal_terms(block)
    for bterm in terms:
        name = bterm.getName()
        planned = [edge for edge, patterns in plan.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        box = port_box(bterm)
        actual = edge_of(box, die) if box else None
        if len(planned) != 1 or actual != planned[0]:
            misplaced.append(f"{name} ({actual or 'off edge'}, planned {'/'.join(planned) or 'none'})")
        if box:
            heights[name] = (box.yMin() + box.yMax()) // 2
    report.result("pin_edges", not misplaced,
                  f"{len(terms) - len(misplaced)} of {len(terms)} pins "
                  f"on their planned edge {' '.join(misplaced[:6])}")

    pairs = [pair.split(":") for pair in setting(settings, "PIN_PAIRS").split()]
    pairs.append(setting(settings, "PIN_SCAN_PAIR").split(":"))
    unmatched, checked = [], 0
    for west_prefix, east_prefix in pairs:
        for name in sorted(heights):
            if not name.startswith(west_prefix):
                continue
            partner = east_prefix + name[len(west_prefix):]
            checked += 1
            if heights.get(partner) != heights[name]:
                unmatched.append(f"{name}/{partner}")
    report.result("pin_heights", checked > 0 and not unmatched,
                  f"{checked - len(unmatched)} of {checked} west pins at their east partner's "
                  f"height {' '.join(unmatched[:6])}")

    buses = {}
    for name, height in heights.items():
        base, index = bus_key(name)
        buses.setdefault(base, []).append((index, height))
    disordered = [base for base, bits in buses.items()
                  if len(bits) > 1 and edge_of(port_box(block.findBTerm(f"{base}[0]")), die)
                  in ("west", "east")
                  and [height for _, height in sorted(bits)] != sorted(height for _, height in bits)]
    report.result("bus_order", not disordered,
                  f"{len(disordered)} side buses out of bit order {' '.join(disordered)}")


def check_scan(report, settings, block):
    chains = int(setting(settings, "SCAN_CHAINS"))
    scan_in, scan_out = setting(settings, "PIN_SCAN_PAIR").split(":")
    flops = {inst.getName() for inst in block.getInsts() if is_scan(inst.getMaster())}
    seen, lengths, broken = set(), [], []
    for chain in range(chains):
        bterm = block.findBTerm(f"{scan_in}[{chain}]")
        net = bterm.getNet() if bterm else None
        length, ports = 0, []
        while net is not None and length <= len(flops):
            inst, ports = next_on_chain(net)
            if inst is None:
                break
            if inst.getName() in seen:
                ports = []
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if f"{scan_out}[{chain}]" not in ports:
            broken.append(str(chain))
    report.result("scan_chains", not broken and bool(flops) and seen == flops,
                  f"{chains} chains of {', '.join(map(str, lengths))} flops hold {len(seen)} of "
                  f"{len(flops)} scan flops, broken chains: {' '.join(broken) or 'none'}")

    excluded = registers_fed_from(block, setting(settings, "SCAN_EXCLUDE_FROM"))
    plain = {inst.getName() for inst in block.getInsts()
             if is_register(inst.getMaster()) and not is_scan(inst.getMaster())}
    report.result("plain_flops", plain == excluded,
                  f"{len(plain)} plain flops, {len(excluded)} behind "
                  f"{setting(settings, 'SCAN_EXCLUDE_FROM')}, others: "
                  f"{' '.join(sorted(plain - excluded)[:5]) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed acq_tile against its settings.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("database")
    args = parser.parse_args()
    report = Report()

    try:
        settings = read_settings(args.settings, {})
        absent = [name for name in REQUIRED if name not in settings]
        if absent:
            raise ValueError(f"settings lack {' '.join(absent)}")
        if not os.path.isfile(args.database):
            raise FileNotFoundError(f"no database {args.database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        if block.getName() != "acq_tile":
            raise ValueError(f"database holds {block.getName()}, not acq_tile")
        check_layers(report, settings, block, db.getTech())
        check_utilization(report, settings, block)
        check_pins(report, settings, block)
        check_scan(report, settings, block)
    except (OSError, ValueError, KeyError) as error:
        report.result("inputs", False, str(error))

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
