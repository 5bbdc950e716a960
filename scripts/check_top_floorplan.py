# ==============================================================================
# check_top_floorplan.py : acq_top database against its floorplan and scan plan
# ==============================================================================
#
# Run with: openroad -python -exit scripts/check_top_floorplan.py
#             --settings FILE --stage {2_floorplan,3_pdn,4_place} ODB

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

import odb

from check_floorplan import (Report, edge_of, is_register, is_repeater, is_scan, next_on_chain,
                             output_nets, port_box, read_settings, setting, signal_terms)

LIMITS_FILE = "signoff/acq_top.limits.toml"
REQUIRED = ["SRAM_GRID", "SRAM_SNAPSHOT", "TILE_MASTER", "DIE_ASPECT_RATIO", "CORE_MARGIN_X_UM",
            "CORE_MARGIN_Y_UM", "SRAM_COLUMN_GAP_UM", "LOGIC_COLUMN_UM", "TILE_CHANNEL_UM",
            "EAST_CHANNEL_UM", "SERVICE_STRIP_UM", "SRAM_HALO_UM", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "PINS_WEST", "PINS_SOUTH", "PIN_LAYER_WEST", "PIN_LAYER_SOUTH",
            "SCAN_ENABLE_PORT", "SCAN_CORE_CHAINS", "SCAN_FABRIC_CHAINS", "SCAN_EXCLUDE_BLOCKS"]
STAGES = ["2_floorplan", "3_pdn", "4_place"]

# ==============================================================================
# Plan
# ==============================================================================
ASPECT_RATIO     = 4.5
COLUMN_GAP_UM    = 60.0
CHANNEL_LIMIT_UM = 20.0
TILES            = 4

# SRAM rows from the south: orientation and the edge that carries the pins
ROWS         = "ABCD"
ROW_ORIENT   = {"A": "MX", "B": "R0", "C": "MX", "D": "R0"}
ROW_FACES    = {"A": "north", "B": "south", "C": "north", "D": "south"}
SNAPSHOT_ROW = {"B": ("MX", "north"), "C": ("R0", "south")}

PIN_PLAN = {"west":  ["clk_core", "rst_core_n", "smp_*"],
            "south": ["clk_fabric", "rst_fabric_n", "s_axis_*", "m_axis_*", "scan_*"]}

TILE_CHAINS   = list(range(8))
CORE_CHAINS   = [8, 9, 10]
FABRIC_CHAINS = [11]


class StagedReport(Report):
    def __init__(self, stage):
        super().__init__()
        self.stage = stage
        self.skipped = []

    def result(self, name, ok, detail):
        super().result(name, ok, detail.rstrip())

    def needs(self, name, stage):
        if STAGES.index(self.stage) >= STAGES.index(stage):
            return True
        print(f"SKIP {name}: needs the {stage} database, given {self.stage}")
        self.skipped.append(name)
        return False


# ==============================================================================
# Geometry
# ==============================================================================
class Floor:
    """Database units, grid and the macros of the top."""

    def __init__(self, settings, block, tech):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        rows = block.getRows()
        if not rows:
            raise ValueError("database has no rows")
        self.site_width = rows[0].getSite().getWidth()
        self.row_height = rows[0].getSite().getHeight()
        self.grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1

        by_master = {}
        for inst in block.getInsts():
            by_master.setdefault(inst.getMaster().getName(), []).append(inst)
        self.grid_srams = by_master.get(setting(settings, "SRAM_GRID"), [])
        self.snapshots = by_master.get(setting(settings, "SRAM_SNAPSHOT"), [])
        self.tiles = {}
        for inst in by_master.get(setting(settings, "TILE_MASTER"), []):
            match = re.search(r"u_tile(\d+)$", inst.getName())
            if not match:
                raise ValueError(f"{inst.getName()} is no tile instance")
            self.tiles[int(match.group(1))] = inst
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        if not self.grid_srams or len(self.snapshots) != 2 or sorted(self.tiles) != list(range(TILES)):
            raise ValueError(f"database holds {len(self.grid_srams)} grid SRAMs, "
                             f"{len(self.snapshots)} snapshot SRAMs and tiles {sorted(self.tiles)}")

        self.sram_width = self.grid_srams[0].getMaster().getWidth()
        self.sram_height = self.grid_srams[0].getMaster().getHeight()
        self.windows = len(self.grid_srams)
        self.columns = math.ceil((self.windows + 2) / 4)

    def units(self, microns):
        return round(float(microns) * self.dbu)

    def um(self, units):
        return units / self.dbu


# Boxes as (x1, y1, x2, y2) in database units
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def grown(box, margin):
    x1, y1, x2, y2 = corners(box)
    return x1 - margin, y1 - margin, x2 + margin, y2 + margin


def listed(items, separator=" "):
    return f" ({separator.join(items[:4])})" if items else ""


def snap_up(value, step):
    return step * math.ceil(value / step - 1e-9)


def snap_down(value, step):
    return step * math.floor(value / step + 1e-9)


def pin_side(inst):
    """Edge of a macro that holds all its signal pins, else None."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        sides.add("north" if pin.yMax() == box.yMax() else "south" if pin.yMin() == box.yMin()
                  else "other")
    return sides.pop() if len(sides) == 1 else None


def grid_place(inst):
    name = inst.getName().replace("\\", "")
    match = re.search(r"g_column\[(\d+)\]\.g_row\[(\d+)\]", name)
    if not match:
        raise ValueError(f"{name} names no grid column and row")
    return int(match.group(1)), int(match.group(2))


# ==============================================================================
# Outline
# ==============================================================================
def check_outline(report, settings, floor):
    die, core = floor.die, floor.core
    ratio = float(setting(settings, "DIE_ASPECT_RATIO"))
    actual = die.dx() / die.dy()
    # One site of width or one row of height, whichever side was derived
    slack = max(floor.site_width, ratio * floor.row_height)
    report.result("die_ratio", ratio == ASPECT_RATIO and abs(die.dx() - ratio * die.dy()) < slack,
                  f"die {floor.um(die.dx()):.2f} x {floor.um(die.dy()):.2f} um, {actual:.4f}:1, "
                  f"settings {ratio}:1, plan {ASPECT_RATIO}:1")

    # Outline from the settings, as the floorplan derives it
    dbu = floor.dbu
    site, row = floor.site_width / dbu, floor.row_height / dbu
    margin_x = float(setting(settings, "CORE_MARGIN_X_UM"))
    margin_y = float(setting(settings, "CORE_MARGIN_Y_UM"))
    tile = floor.tiles[0].getMaster()
    tile_width, tile_height = tile.getWidth() / dbu, tile.getHeight() / dbu
    field = (floor.columns * floor.sram_width / dbu
             + (floor.columns - 1) * float(setting(settings, "SRAM_COLUMN_GAP_UM")))
    tile_row = (TILES * tile_width + (TILES - 1) * float(setting(settings, "TILE_CHANNEL_UM"))
                + float(setting(settings, "EAST_CHANNEL_UM")))
    core_width = snap_up(field + float(setting(settings, "LOGIC_COLUMN_UM")) + tile_row, site)
    core_height = snap_up((core_width + 2 * margin_x) / ratio - 2 * margin_y, row)
    tile_stack = snap_up(float(setting(settings, "SERVICE_STRIP_UM")) + tile_height, row)
    if tile_stack > core_height:
        core_height = tile_stack
        core_width = snap_up(ratio * (core_height + 2 * margin_y) - 2 * margin_x, site)
    planned_core = (floor.units(margin_x), floor.units(margin_y),
                    floor.units(margin_x + core_width), floor.units(margin_y + core_height))
    planned_die = (0, 0, floor.units(core_width + 2 * margin_x), floor.units(core_height + 2 * margin_y))
    on_grid = core.dx() % floor.site_width == 0 and core.dy() % floor.row_height == 0
    same = (corners(core), corners(die)) == (planned_core, planned_die)
    report.result("outline", same and on_grid,
                  f"core {floor.um(core.dx()):.2f} x {floor.um(core.dy()):.2f} um at "
                  f"({floor.um(core.xMin()):.2f}, {floor.um(core.yMin()):.2f}), settings give "
                  f"{core_width:.2f} x {core_height:.2f} um at ({margin_x:.2f}, {margin_y:.2f}) "
                  f"and a die of {core_width + 2 * margin_x:.2f} x {core_height + 2 * margin_y:.2f} um, "
                  f"core on the site and row grid: {'yes' if on_grid else 'no'}")


# ==============================================================================
# Macros
# ==============================================================================
def sram_rows(settings, floor):
    """Bottom of rows A to D and the heights of channel S, centre band, channel N."""
    strip = floor.units(setting(settings, "SERVICE_STRIP_UM"))
    bands = floor.core.dy() - strip - 4 * floor.sram_height
    channel = round(snap_down(bands / 3, floor.row_height))
    centre = bands - 2 * channel
    row_a = floor.core.yMin() + strip
    row_b = row_a + floor.sram_height + channel
    row_c = row_b + floor.sram_height + centre
    row_d = floor.core.yMax() - floor.sram_height
    return dict(zip(ROWS, [row_a, row_b, row_c, row_d])), channel, centre


def column_x(settings, floor, column):
    gap = floor.units(setting(settings, "SRAM_COLUMN_GAP_UM"))
    field_east = floor.core.xMin() + floor.columns * floor.sram_width + (floor.columns - 1) * gap
    return field_east - (column + 1) * floor.sram_width - column * gap


def planned_window_place(window, windows, columns):
    if window >= windows - 2:
        return columns - 1, "A" if window == windows - 2 else "D"
    return window // 4, ROWS[window % 4]


def check_srams(report, settings, floor):
    rows, channel, centre = sram_rows(settings, floor)
    windows, columns = floor.windows, floor.columns

    # Window of each macro from its grid port's place in the RTL
    by_window, wrong = {}, []
    for inst in floor.grid_srams:
        column, row = grid_place(inst)
        if column < columns - 1:
            window = 4 * column + row
        else:
            window = {0: windows - 2, 3: windows - 1}.get(row, -1)
        if window < 0 or window in by_window:
            wrong.append(f"{inst.getName()} (no window or a second one)")
            continue
        by_window[window] = inst
    missing = [str(window) for window in range(windows) if window not in by_window]

    for window, inst in sorted(by_window.items()):
        column, row = planned_window_place(window, windows, columns)
        location = inst.getLocation()
        planned = (column_x(settings, floor, column), rows[row])
        facing = pin_side(inst)
        if ((location[0], location[1]) != planned or inst.getOrient() != ROW_ORIENT[row]
                or facing != ROW_FACES[row]):
            wrong.append(f"window {window} at ({floor.um(location[0]):.2f}, {floor.um(location[1]):.2f}) "
                         f"{inst.getOrient()} facing {facing}, planned column {column} row {row} at "
                         f"({floor.um(planned[0]):.2f}, {floor.um(planned[1]):.2f}) "
                         f"{ROW_ORIENT[row]} facing {ROW_FACES[row]}")
    report.result("grid_srams", not wrong and not missing and channel >= floor.units(COLUMN_GAP_UM),
                  f"{len(by_window) - len(wrong)} of {windows} windows in their column and row, "
                  f"{columns} columns, channels S and N {floor.um(channel):.2f} um, centre band "
                  f"{floor.um(centre):.2f} um, missing windows: {' '.join(missing) or 'none'}"
                  f"{listed(wrong, '; ')}")

    far_x = column_x(settings, floor, columns - 1)
    placed, wrong = set(), []
    for inst in floor.snapshots:
        box = inst.getBBox()
        row = ("B" if box.yMax() == rows["B"] + floor.sram_height
               else "C" if box.yMin() == rows["C"] else None)
        orient, faces = SNAPSHOT_ROW.get(row, (None, None))
        facing = pin_side(inst)
        if row is None or box.xMin() != far_x or inst.getOrient() != orient or facing != faces:
            wrong.append(f"{inst.getName()} at ({floor.um(box.xMin()):.2f}, {floor.um(box.yMin()):.2f}) "
                         f"{inst.getOrient()} facing {facing}")
        placed.add(row)
    report.result("snapshot_srams", not wrong and placed == set(SNAPSHOT_ROW),
                  f"rows {' '.join(sorted(str(row) for row in placed))} of the farthest column "
                  f"at x = {floor.um(far_x):.2f} um, planned row B MX facing north and row C R0 "
                  f"facing south{listed(wrong, '; ')}")


def check_macro_rules(report, settings, floor):
    off_grid = [inst.getName() for inst in floor.macros
                if any(value % floor.grid for value in inst.getLocation())]
    outside = [inst.getName() for inst in floor.macros
               if not contains(corners(floor.core), corners(inst.getBBox()))]
    unfixed = [inst.getName() for inst in floor.macros
               if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.result("macro_grid", not off_grid and not outside and not unfixed,
                  f"{len(floor.macros)} macros, off the {floor.um(floor.grid):.3f} um grid: "
                  f"{len(off_grid)}, outside the core: {len(outside)}, not fixed: {len(unfixed)}"
                  f"{listed(off_grid + outside + unfixed)}")

    pairs = [f"{a.getName()}/{b.getName()}" for index, a in enumerate(floor.macros)
             for b in floor.macros[index + 1:] if overlaps(corners(a.getBBox()), corners(b.getBBox()))]
    report.result("macro_overlap", not pairs, f"{len(pairs)} overlapping pairs{listed(pairs)}")

    spans = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax())
                    for inst in floor.grid_srams + floor.snapshots})
    gaps = [right[0] - left[1] for left, right in zip(spans, spans[1:])]
    gap = float(setting(settings, "SRAM_COLUMN_GAP_UM"))
    report.result("column_gaps", len(spans) == floor.columns and gap == COLUMN_GAP_UM
                  and all(value == floor.units(COLUMN_GAP_UM) for value in gaps),
                  f"{len(spans)} SRAM columns, gaps "
                  f"{' '.join(f'{floor.um(value):.2f}' for value in gaps)} um, "
                  f"settings {gap:.2f} um, plan {COLUMN_GAP_UM:.2f} um")


def keep_outs(settings, floor):
    """Column gaps beside each SRAM row and the channels between the tiles."""
    rows, _, _ = sram_rows(settings, floor)
    areas = []
    for column in range(floor.columns - 1):
        x1 = column_x(settings, floor, column + 1) + floor.sram_width
        x2 = column_x(settings, floor, column)
        areas += [(x1, y, x2, y + floor.sram_height) for y in rows.values()]
    for index in range(TILES - 1):
        west, east = floor.tiles[index].getBBox(), floor.tiles[index + 1].getBBox()
        areas.append((west.xMax(), west.yMin(), east.xMin(), west.yMax()))
    return areas


def check_halos(report, settings, floor):
    halo = floor.units(setting(settings, "SRAM_HALO_UM"))
    halos = [grown(inst.getBBox(), halo) for inst in floor.macros]
    crossing = [row.getName() for row in floor.block.getRows()
                if any(overlaps(corners(row.getBBox()), area) for area in halos)]
    report.result("macro_halos", not crossing,
                  f"{len(floor.macros)} macros with a halo of {floor.um(halo):.2f} um, "
                  f"{len(crossing)} row segments inside one{listed(crossing)}")

    blockages = [corners(blockage.getBBox()) for blockage in floor.block.getBlockages()]
    uncovered = [area for area in keep_outs(settings, floor)
                 if not any(contains(blockage, area) for blockage in blockages)]
    corners_um = [f"{floor.um(area[0]):.2f},{floor.um(area[1]):.2f}" for area in uncovered]
    report.result("keep_outs", not uncovered,
                  f"{len(blockages)} placement blockages, {len(uncovered)} column gaps or tile "
                  f"channels without one{listed(corners_um)}")


# ==============================================================================
# Tiles
# ==============================================================================
def check_tiles(report, settings, floor):
    tiles = [floor.tiles[index] for index in range(TILES)]
    boxes = [inst.getBBox() for inst in tiles]
    field_east = column_x(settings, floor, 0) + floor.sram_width
    logic = boxes[0].xMin() - field_east
    east = floor.core.xMax() - boxes[-1].xMax()
    tile_y = floor.core.yMin() + floor.units(setting(settings, "SERVICE_STRIP_UM"))
    ok = (all(inst.getOrient() == "R0" for inst in tiles)
          and all(box.yMin() == tile_y for box in boxes)
          and all(left.xMax() <= right.xMin() for left, right in zip(boxes, boxes[1:]))
          and logic >= floor.units(setting(settings, "LOGIC_COLUMN_UM"))
          and east == floor.units(setting(settings, "EAST_CHANNEL_UM")))
    report.result("tile_row", ok,
                  f"tiles 0 to 3 {' '.join(inst.getOrient() for inst in tiles)} at y = "
                  f"{' '.join(f'{floor.um(box.yMin()):.2f}' for box in boxes)} um (planned "
                  f"{floor.um(tile_y):.2f}), west to east from x = {floor.um(boxes[0].xMin()):.2f} um, "
                  f"logic column {floor.um(logic):.2f} um (at least "
                  f"{setting(settings, 'LOGIC_COLUMN_UM')}), east channel {floor.um(east):.2f} um "
                  f"(settings {setting(settings, 'EAST_CHANNEL_UM')})")

    channels = [right.xMin() - left.xMax() for left, right in zip(boxes, boxes[1:])]
    planned = float(setting(settings, "TILE_CHANNEL_UM"))
    report.result("tile_channels", planned <= CHANNEL_LIMIT_UM
                  and all(value == floor.units(planned) for value in channels),
                  f"channels {' '.join(f'{floor.um(value):.2f}' for value in channels)} um, "
                  f"settings {planned:.2f} um, limit {CHANNEL_LIMIT_UM:.2f} um")

    # Every east pin of a tile meets the next tile's west pin at its height,
    # and nothing else
    crossings, uneven = [0] * (TILES - 1), []
    for index, (west, east) in enumerate(zip(tiles, tiles[1:])):
        for iterm in west.getITerms():
            pin = iterm.getBBox()
            if pin.xMax() != boxes[index].xMax():
                continue
            net = iterm.getNet()
            others = [term for term in net.getITerms()
                      if term.getInst().getName() != west.getName()] if net else []
            partner = others[0].getBBox() if len(others) == 1 else None
            if (partner and not net.getBTerms() and others[0].getInst().getName() == east.getName()
                    and partner.xMin() == boxes[index + 1].xMin()
                    and partner.yMin() + partner.yMax() == pin.yMin() + pin.yMax()):
                crossings[index] += 1
            else:
                uneven.append(f"{west.getName()}/{iterm.getMTerm().getName()}")
    report.result("tile_crossings", not uneven and min(crossings) > 0,
                  f"{' '.join(map(str, crossings))} east pins meet the next tile's west pin at their "
                  f"height, {len(uneven)} do not{listed(uneven)}")

    strip_rows = {}
    halo = floor.units(setting(settings, "SRAM_HALO_UM"))
    for row in floor.block.getRows():
        box = row.getBBox()
        if box.yMax() <= tile_y - halo:
            strip_rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    span = (boxes[0].xMin(), floor.core.xMax())
    expected = (tile_y - halo - floor.core.yMin()) // floor.row_height
    covered = [y for y, segments in strip_rows.items() if covers(segments, span)]
    report.result("service_strip", expected > 0 and len(covered) == expected,
                  f"{len(covered)} rows under the tile row from x = {floor.um(span[0]):.2f} um to the "
                  f"core edge, {expected} fit in the {setting(settings, 'SERVICE_STRIP_UM')} um strip "
                  f"less the halo")


def covers(segments, span):
    reach = span[0]
    for start, end in sorted(segments):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= span[1]


# ==============================================================================
# Pins and layers
# ==============================================================================
def check_pins(report, settings, floor):
    rows, _, _ = sram_rows(settings, floor)
    band = (rows["B"] + floor.sram_height, rows["C"])
    west_end = floor.core.xMin() + floor.sram_width
    plan = {edge: setting(settings, "PINS_" + edge.upper()).split() for edge in PIN_PLAN}
    misplaced = []
    terms = signal_terms(floor.block)
    for bterm in terms:
        name = bterm.getName()
        targets = [edge for edge, patterns in PIN_PLAN.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        planned = [edge for edge, patterns in plan.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        box = port_box(bterm)
        actual = edge_of(box, floor.die) if box else None
        placed = (actual == "west" and band[0] <= (box.yMin() + box.yMax()) // 2 <= band[1]
                  or actual == "south" and (box.xMin() + box.xMax()) // 2 <= west_end)
        layer = box and box.getTechLayer().getName()
        if (len(targets) != 1 or planned != targets or actual != targets[0] or not placed
                or layer != setting(settings, f"PIN_LAYER_{targets[0].upper()}")):
            misplaced.append(f"{name} ({actual or 'off edge'} {layer}, planned "
                             f"{'/'.join(targets) or 'none'}, settings {'/'.join(planned) or 'none'})")
    report.result("pin_edges", bool(terms) and not misplaced,
                  f"{len(terms) - len(misplaced)} of {len(terms)} pins on their planned edge and layer, "
                  f"west in the centre band from {floor.um(band[0]):.2f} to {floor.um(band[1]):.2f} um, "
                  f"south west of x = {floor.um(west_end):.2f} um{listed(misplaced)}")


def check_layers(report, settings, floor, tech):
    with open(LIMITS_FILE, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top_layer, supply_layer = routing["top_layer"], routing["top_supply_layer"]
    lowest, highest = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getRoutingLevel() > 0}
    ok = (lowest in levels and highest == top_layer
          and levels["Metal1"] <= levels[lowest] <= levels[highest])
    report.result("routing_layers", ok,
                  f"settings {lowest}-{highest}, the top's signals end on {top_layer}")

    stored = [floor.block.getMinRoutingLayer(), floor.block.getMaxRoutingLayer()]
    names = [tech.findRoutingLayer(level).getName() if level else "unset" for level in stored]
    report.result("database_layers", names == [lowest, highest],
                  f"database {names[0]}-{names[1]}, settings {lowest}-{highest}")

    top_level = levels.get(top_layer, 0)
    high_pins = [bterm.getName() for bterm in signal_terms(floor.block)
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_level]
    report.result("pin_layers", not high_pins,
                  f"{len(high_pins)} signal pins above {top_layer}{listed(high_pins)}")

    if not report.needs("power_layers", "3_pdn"):
        return
    # Straps on the top metals, rails on Metal1, Metal5 straps over the SRAMs
    # alone, and fill patches of the via stacks under the TopMetal1 straps
    halo = floor.units(setting(settings, "SRAM_HALO_UM"))
    srams = [grown(inst.getBBox(), halo) for inst in floor.grid_srams + floor.snapshots]
    top_metals = {name for name, level in levels.items() if level > top_level}
    stray, shapes = [], 0
    for net in floor.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        wires = [(wire.getTechLayer().getName(), wire.getWireShapeType(), corners(wire))
                 for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()]
        straps = [box for layer, kind, box in wires if layer == "TopMetal1" and kind == "STRIPE"]
        for layer, kind, box in wires:
            shapes += 1
            if (kind == "STRIPE" and layer in top_metals
                    or kind == "FOLLOWPIN" and layer == "Metal1"
                    or kind == "STRIPE" and layer == top_layer
                    and any(contains(area, box) for area in srams)
                    or kind == "DRCFILL" and any(contains(strap, box) for strap in straps)):
                continue
            stray.append(f"{net.getName()} {layer} {kind} ({floor.um(box[0]):.2f}, {floor.um(box[1]):.2f})")
    supply_pins = [box.getTechLayer().getName() for bterm in floor.block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()]
    report.result("power_layers", shapes > 0 and not stray and supply_pins
                  and set(supply_pins) == {supply_layer},
                  f"{shapes} supply shapes, {len(stray)} off plan{listed(stray)}, "
                  f"{len(supply_pins)} supply pins on {' '.join(sorted(set(supply_pins))) or 'none'} "
                  f"(plan {supply_layer})")


# ==============================================================================
# Scan
# ==============================================================================
# Clock, reset and enable nets reach thousands of pins, so each net's driver
# is looked up once
DRIVERS = {}


def driver_of(net):
    if net.getId() not in DRIVERS:
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        terms = net.getBTerms()
        DRIVERS[net.getId()] = outputs[0] if outputs else terms[0] if terms else None
    return DRIVERS[net.getId()]


def source_of(iterm, through_gates=False):
    """Port or instance behind a pin, through repeaters (and clock gates)."""
    net = iterm.getNet()
    for _ in range(1000):
        driver = driver_of(net) if net else None
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver and driver.getName()
        inst = driver.getInst()
        master = inst.getMaster()
        if is_repeater(master):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        elif through_gates and re.match(r"^sg13g2_s?lgcp", master.getName()):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst
    return None


def reaches(net, inst_name, mterm_name):
    """Whether a net reaches a given pin through repeaters."""
    queue, seen = [net], set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() == inst_name and iterm.getMTerm().getName() == mterm_name:
                return True
            if is_repeater(inst.getMaster()):
                queue.extend(output_nets(inst))
    return False


# Flops of these modules stay plain, wherever the RTL instantiates them
SYNCHRONIZER_MODULES = ("acq_reset_sync", "acq_sync")


def rtl_instances(rtl_dir, top, leaves=()):
    """Hierarchical paths of every module instance below top, by module."""
    bodies = {}
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(rtl_dir, name)) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise ValueError(f"no module {top} in {rtl_dir}")

    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
    found = {}
    queue = [(top, "")]
    while queue:
        module, path = queue.pop(0)
        for match in re.finditer(rf"\b(\w+)\s*{parameters}\s*(\w+)\s*\(", bodies[module]):
            child, instance = match.group(1), match.group(2)
            if child in bodies and child != module:
                child_path = f"{path}.{instance}" if path else instance
                found.setdefault(child, []).append(child_path)
                if child not in leaves:
                    queue.append((child, child_path))
    return found


def chain_list(settings, name):
    return [int(value) for value in setting(settings, name).split()]


def check_scan(report, settings, floor):
    block = floor.block
    registers = [inst for inst in block.getInsts() if is_register(inst.getMaster())]
    plain = {inst.getName() for inst in registers if not is_scan(inst.getMaster())}
    blocks = setting(settings, "SCAN_EXCLUDE_BLOCKS").split()
    members = {}
    for name in blocks:
        pattern = re.compile(rf"(^|[./]){re.escape(name)}([./]|$)")
        members[name] = {inst.getName() for inst in registers
                         if pattern.search(inst.getName().replace("\\", ""))}
    named = set().union(*members.values())
    unmatched = [name for name in blocks if not members[name]]

    # Every flop of a reset or level synchronizer in the RTL must be plain
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    instances = rtl_instances(os.path.join(root, "rtl"), block.getName(),
                              leaves=[setting(settings, "TILE_MASTER")])
    paths = [path for module in SYNCHRONIZER_MODULES for path in instances.get(module, [])]
    synchronizers = {}
    for path in paths:
        pattern = re.compile(rf"(^|\.){re.escape(path)}\.")
        synchronizers[path] = {inst.getName() for inst in registers
                               if pattern.search(inst.getName().replace("\\", "").replace("/", "."))}
    empty = [path for path in paths if not synchronizers[path]]
    on_chain = sorted(set().union(set(), *synchronizers.values()) - plain)
    report.result("synchronizer_flops", bool(paths) and not empty and not on_chain,
                  f"{len(paths)} reset and level synchronizers in the RTL, "
                  f"{sum(len(flops) for flops in synchronizers.values())} flops, "
                  f"{len(on_chain)} of them scan flops{listed(on_chain[:4])}, "
                  f"synchronizers without a flop: {' '.join(empty) or 'none'}")

    # Reset synchronizers take a port on their reset pin, and the first stage
    # of a synchronizer captures a flop of the other clock
    clocks = {inst.getName(): source_of(inst.findITerm("CLK"), through_gates=True) for inst in registers}
    found = set()
    for inst in registers:
        reset = inst.findITerm("RESET_B")
        if reset is not None and isinstance(source_of(reset), str):
            found.add(inst.getName())
        data = source_of(inst.findITerm("D"))
        if isinstance(data, odb.dbInst) and data.getName() in clocks \
                and clocks[data.getName()] != clocks[inst.getName()]:
            found.add(inst.getName())
    report.result("plain_flops", plain == named and found <= named and not unmatched,
                  f"{len(plain)} plain flops, {len(named)} in {len(blocks)} reset and synchronizer "
                  f"blocks, {len(found)} found by their reset port or clock crossing, others: "
                  f"{' '.join(sorted((plain ^ named) | (found - named))[:4]) or 'none'}, "
                  f"listed blocks without a flop: {' '.join(unmatched) or 'none'}")

    core_chains = chain_list(settings, "SCAN_CORE_CHAINS")
    fabric_chains = chain_list(settings, "SCAN_FABRIC_CHAINS")
    if not report.needs("scan_chains", "4_place"):
        return

    # Tile chains through the four tiles
    tiles = [floor.tiles[index].getName() for index in range(TILES)]
    broken = []
    for chain in TILE_CHAINS:
        scan_in, scan_out = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        hops = [scan_in is not None and reaches(scan_in.getNet(), tiles[0], f"scan_in[{chain}]")]
        for west, east in zip(tiles, tiles[1:]):
            hops.append(reaches(block.findInst(west).findITerm(f"scan_out[{chain}]").getNet(),
                                east, f"scan_in[{chain}]"))
        last = block.findInst(tiles[-1]).findITerm(f"scan_out[{chain}]").getNet()
        hops.append(scan_out is not None and f"scan_out[{chain}]" in next_on_chain(last)[1])
        if not all(hops):
            broken.append(str(chain))

    # Own chains, each of one clock
    flops = {inst.getName() for inst in registers if is_scan(inst.getMaster())}
    seen, lengths, mixed = set(), [], []
    plan = ([(chain, "clk_core") for chain in core_chains]
            + [(chain, "clk_fabric") for chain in fabric_chains])
    for chain, clock in plan:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length, ports, others = 0, [], 0
        while net is not None and length <= len(flops):
            inst, ports = next_on_chain(net)
            if inst is None:
                break
            if inst.getName() in seen:
                ports = []
                break
            seen.add(inst.getName())
            length += 1
            others += clocks.get(inst.getName()) != clock
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if f"scan_out[{chain}]" not in ports:
            broken.append(str(chain))
        if others:
            mixed.append(f"{chain} ({others} not on {clock})")
    enable = setting(settings, "SCAN_ENABLE_PORT")
    unenabled = [name for name in flops if source_of(block.findInst(name).findITerm("SCE")) != enable]
    ok = (core_chains == CORE_CHAINS and fabric_chains == FABRIC_CHAINS and not broken
          and not mixed and bool(flops) and seen == flops and not (seen & named) and not unenabled)
    report.result("scan_chains", ok,
                  f"tile chains {TILE_CHAINS[0]}-{TILE_CHAINS[-1]} through {len(tiles)} tiles, "
                  f"chains {' '.join(str(chain) for chain, _ in plan)} of "
                  f"{', '.join(map(str, lengths))} flops hold {len(seen)} of {len(flops)} scan flops, "
                  f"{len(unenabled)} off {enable}, {len(seen & named)} from excluded blocks, broken "
                  f"chains: {' '.join(broken) or 'none'}, mixed clocks: {' '.join(mixed) or 'none'}")


# ==============================================================================
# Placement
# ==============================================================================
def check_placement(report, settings, floor):
    if not report.needs("placement", "4_place"):
        return
    insts = floor.block.getInsts()
    cells = [inst for inst in insts if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    halo = floor.units(setting(settings, "SRAM_HALO_UM"))
    forbidden = [grown(inst.getBBox(), halo) for inst in floor.macros] + keep_outs(settings, floor)
    core = corners(floor.core)
    boxes = [(inst.getName(), corners(inst.getBBox())) for inst in cells]
    stray = [name for name, box in boxes
             if not contains(core, box) or any(overlaps(box, area) for area in forbidden)]
    tree = [inst.getName() for inst in insts if inst.getName().startswith(("clkbuf", "clkload"))]

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in floor.macros)
    free = floor.core.dx() * floor.core.dy() - macro_area
    report.result("placement", not unplaced and not stray and not tree and free > 0,
                  f"{len(insts) - len(unplaced)} of {len(insts)} instances placed, {len(stray)} cells "
                  f"outside the core or in a halo or keep-out{listed(stray)}, "
                  f"{len(tree)} clock tree cells; utilization {100 * cell_area / free:.1f}% "
                  f"({cell_area / floor.dbu ** 2:.0f} um2 of {len(cells)} cells over "
                  f"{free / floor.dbu ** 2:.0f} um2 of core outside the macros)")


def load_settings(path):
    # config.mk finds layout.mk under ACQ_ROOT, which make sets to the checkout
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = read_settings(path, {"ACQ_ROOT": root})
    absent = [name for name in REQUIRED if name not in settings]
    if absent:
        raise ValueError(f"settings lack {' '.join(absent)}")
    return settings


def load_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != "acq_top":
        raise ValueError(f"database holds {block.getName()}, not acq_top")
    return db, block


def run_checks(report, settings, db, block):
    DRIVERS.clear()
    try:
        floor = Floor(settings, block, db.getTech())
        check_outline(report, settings, floor)
        check_srams(report, settings, floor)
        check_macro_rules(report, settings, floor)
        check_halos(report, settings, floor)
        check_tiles(report, settings, floor)
        check_pins(report, settings, floor)
        check_layers(report, settings, floor, db.getTech())
        check_scan(report, settings, floor)
        check_placement(report, settings, floor)
    except (OSError, ValueError, KeyError) as error:
        report.result("inputs", False, str(error))


def main():
    parser = argparse.ArgumentParser(description="Check an acq_top database against its plan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("database")
    args = parser.parse_args()
    report = StagedReport(args.stage)

    try:
        settings = load_settings(args.settings)
        db, block = load_block(args.database)
        run_checks(report, settings, db, block)
    except (OSError, ValueError, KeyError) as error:
        report.result("inputs", False, str(error))

    skipped = f", {len(report.skipped)} skipped ({' '.join(report.skipped)})" if report.skipped else ""
    print(f"check_top_floorplan: {report.passed} passed, {report.failed} failed{skipped}")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
