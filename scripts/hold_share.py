# ==============================================================================
# hold_share.py : hold-buffer share of one level's cell area
# ==============================================================================
#
# Run with: openroad -python -exit scripts/hold_share.py --level NAME
#           --expect repair,edge,sram [--edge-ports "PATTERN ..."] ODB

import argparse
import fnmatch
import os
import re
import sys

import odb

KINDS = ("repair", "edge", "sram")
REPAIR_NAME = re.compile(r"hold\d+|eco_hold_\d+_\d+")
SRAM_PIN = re.compile(r"A_(ADDR|DIN)\[\d+\]")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
REPEATER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_TREE_MASTER = re.compile(r"^sg13g2_(buf|inv)_")


def leaf_name(inst):
    return inst.getName().split("/")[-1]


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ==============================================================================
# Database queries
# ==============================================================================
# Cells named by repair_timing -hold (hold<N>) and by the top ECO's hold
# mending (eco_hold_<round>_<n>)
def repair_cells(block):
    return {inst.getName() for inst in block.getInsts() if REPAIR_NAME.fullmatch(leaf_name(inst))}


# Delay cells that the top places at each SRAM data and address pin
def sram_cells(block):
    return {inst.getName() for inst in block.getInsts() if leaf_name(inst).endswith("_hold")}


def sram_pins(block):
    return [iterm for inst in block.getInsts() if inst.getMaster().isBlock()
            for iterm in inst.getITerms()
            if SRAM_PIN.fullmatch(iterm.getMTerm().getName()) and iterm.getNet() is not None]


# Delay cells between an edge input and the first cell that is no buffer or
# delay cell, which is the port's register.
def edge_cells(block, patterns):
    found = set()
    ports = [bterm for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and any(fnmatch.fnmatchcase(bterm.getName(), pattern)
                                                     for pattern in patterns)]
    carrying = 0
    for bterm in ports:
        nets = [bterm.getNet()] if bterm.getNet() is not None else []
        cells = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or not REPEATER_MASTER.match(inst.getMaster().getName()):
                    continue
                if DELAY_MASTER.match(inst.getMaster().getName()):
                    cells.add(inst.getName())
                nets.extend(other.getNet() for other in inst.getITerms()
                            if other.isOutputSignal() and other.getNet() is not None)
        carrying += bool(cells)
        found |= cells
    return found, len(ports), carrying


def clock_tree_built(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return False
    loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(CLOCK_TREE_MASTER.match(iterm.getInst().getMaster().getName())
                               for iterm in loads)


# ==============================================================================
# Share
# ==============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect", required=True, help="comma-separated kinds of " + ", ".join(KINDS))
    parser.add_argument("--edge-ports", default="", help="input port patterns with a hold margin")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("odb")
    arguments = parser.parse_args()
    expected = [kind for kind in arguments.expect.split(",") if kind]
    unknown = [kind for kind in expected if kind not in KINDS]
    if unknown or not expected:
        parser.error(f"--expect takes {', '.join(KINDS)}")
    patterns = arguments.edge_ports.split()
    if "edge" in expected and not patterns:
        parser.error("--expect edge needs --edge-ports")

    if not os.path.isfile(arguments.odb) or os.path.getsize(arguments.odb) == 0:
        print(f"FAIL {arguments.level} database: {arguments.odb} is missing or empty")
        return 1
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, arguments.odb)
    except Exception as error:
        print(f"FAIL {arguments.level} database: cannot read {arguments.odb}: {error}")
        return 1
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL {arguments.level} database: {arguments.odb} holds no block")
        return 1
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Standard cells, fill aside
    cell_area = 0.0
    macro_count = 0
    areas = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_count += 1
            continue
        if master.isFiller():
            continue
        areas[inst.getName()] = area_um2(master, dbu)
        cell_area += areas[inst.getName()]
    placed = all(inst.isPlaced() for inst in block.getInsts())
    tree = clock_tree_built(block, arguments.clock_port)

    kinds = {"repair": repair_cells(block), "sram": sram_cells(block)}
    edge_ports = carrying = 0
    if patterns:
        kinds["edge"], edge_ports, carrying = edge_cells(block, patterns)

    # The flow adds repair and edge cells with the clock tree, and SRAM delay
    # cells after global placement.
    applies = {"repair": tree, "edge": tree, "sram": placed}
    reasons = {"repair": f"no clock tree on {arguments.clock_port}, so hold repair has not run",
               "edge": f"no clock tree on {arguments.clock_port}, so hold repair has not run",
               "sram": "cells not placed, so the SRAM delay cells are not in yet"}
    failed = 0
    lines = []
    for kind in expected:
        count = len(kinds[kind])
        area = sum(areas.get(name, 0.0) for name in kinds[kind])
        detail = f"{count} cells, {area:.1f} um2"
        if kind == "edge":
            detail += f", {carrying} of {edge_ports} edge inputs carry a delay cell"
        if kind == "sram":
            detail += f" for {len(sram_pins(block))} SRAM data and address pins"
        if not applies[kind]:
            lines.append(f"NOTE {arguments.level} {kind}: {detail}; not required, {reasons[kind]}")
            continue
        ok = count > 0
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {arguments.level} {kind}: {detail}"
                     + ("" if ok else ", where the flow adds them"))

    hold = set().union(*(kinds[kind] for kind in expected))
    hold_area = sum(areas.get(name, 0.0) for name in hold)
    if cell_area <= 0:
        lines.append(f"FAIL {arguments.level} share: no standard cell in {arguments.odb}")
        failed += 1
    else:
        share = 100.0 * hold_area / cell_area
        ok = share < arguments.limit_pct
        failed += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {arguments.level} share: {len(hold)} hold cells, "
                     f"{hold_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells "
                     f"(fill and {macro_count} macros left out) against under {arguments.limit_pct:g}%")
    print(f"{arguments.level}: {arguments.odb}, clock tree {'built' if tree else 'not built'}, "
          f"{'placed' if placed else 'not placed'}")
    print("\n".join(lines))
    print(f"hold share {arguments.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
