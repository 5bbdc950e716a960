# ==============================================================================
# test_check_top_floorplan.py : acq_top floorplan check on altered databases
# ==============================================================================
#
# Run with: openroad -python -exit scripts/test_check_top_floorplan.py
#             --settings FILE --stage {2_floorplan,3_pdn,4_place} ODB

import argparse
import re
import sys

import odb

from check_top_floorplan import (STAGES, StagedReport, Floor, grid_place, keep_outs, load_block,
                                 load_settings, run_checks, setting)


class Record(StagedReport):
    def __init__(self, stage):
        super().__init__(stage)
        self.failures = []

    def result(self, name, ok, detail):
        if not ok:
            self.failures.append(name)

    def needs(self, name, stage):
        return STAGES.index(self.stage) >= STAGES.index(stage)


def move(inst, dx=0, dy=0, orient=None):
    status = inst.getPlacementStatus()
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    if orient:
        inst.setOrient(orient)
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


# ==============================================================================
# Alterations
# ==============================================================================
# Each takes the floor and the settings, changes one thing and gives the check
# that must fail.
def sram_turned(floor, settings):
    move(next(inst for inst in floor.grid_srams if grid_place(inst)[1] == 0), orient="R0")
    return "grid_srams"


def snapshot_turned(floor, settings):
    move(max(floor.snapshots, key=lambda inst: inst.getBBox().yMin()), orient="MX")
    return "snapshot_srams"


def column_moved(floor, settings):
    for inst in floor.grid_srams:
        if grid_place(inst)[0] == 1:
            move(inst, dx=-floor.units(10.08))
    return "column_gaps"


def tile_off_grid(floor, settings):
    move(floor.tiles[3], dx=1)
    return "macro_grid"


def snapshot_over_column(floor, settings):
    move(floor.snapshots[0], dx=floor.units(100.0))
    return "macro_overlap"


def row_in_halo(floor, settings):
    site = floor.block.getRows()[0].getSite()
    tile = floor.tiles[0].getBBox()
    odb.dbRow_create(floor.block, "probe_row", site, tile.xMin(), tile.yMin() - floor.row_height,
                     "R0", "HORIZONTAL", 10, floor.site_width)
    return "macro_halos"


def channel_unblocked(floor, settings):
    channel = keep_outs(settings, floor)[-1]
    for blockage in floor.block.getBlockages():
        box = blockage.getBBox()
        if (box.xMin(), box.yMin()) == channel[:2]:
            odb.dbBlockage_destroy(blockage)
    return "keep_outs"


def tile_turned(floor, settings):
    move(floor.tiles[1], orient="MY")
    return "tile_row"


def channel_widened(floor, settings):
    move(floor.tiles[3], dx=floor.units(10.08))
    return "tile_channels"


def crossing_cut(floor, settings):
    tile = floor.tiles[1]
    east = tile.getBBox().xMax()
    iterm = next(iterm for iterm in tile.getITerms()
                 if iterm.getNet() is not None and iterm.getBBox().xMax() == east)
    iterm.disconnect()
    return "tile_crossings"


def strip_row_removed(floor, settings):
    row = min(floor.block.getRows(), key=lambda row: row.getBBox().yMin())
    odb.dbRow_destroy(row)
    return "service_strip"


def clock_pin_moved(floor, settings):
    bterm = floor.block.findBTerm("clk_core")
    layer = next(box for pin in bterm.getBPins() for box in pin.getBoxes()).getTechLayer()
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    x = floor.tiles[0].getBBox().xMin()
    odb.dbBox_create(pin, layer, x, 0, x + floor.units(0.2), floor.units(0.84))
    pin.setPlacementStatus("PLACED")
    return "pin_edges"


def block_layers_raised(floor, settings):
    floor.block.setMaxRoutingLayer(floor.block.getMaxRoutingLayer() + 1)
    return "database_layers"


def pin_on_top_metal(floor, settings):
    tech = floor.block.getDataBase().getTech()
    bterm = floor.block.findBTerm("rst_core_n")
    box = next(box for pin in bterm.getBPins() for box in pin.getBoxes())
    odb.dbBox_create(bterm.getBPins()[0], tech.findLayer("TopMetal1"),
                     box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return "pin_layers"


def strap_over_tile(floor, settings):
    tech = floor.block.getDataBase().getTech()
    net = floor.block.findNet("VDD")
    tile = floor.tiles[2].getBBox()
    odb.dbSBox_create(net.getSWires()[0], tech.findLayer("Metal5"), tile.xMin(), tile.yMin(),
                      tile.xMin() + floor.units(1.8), tile.yMax(), "STRIPE")
    return "power_layers"


def synchronizer_listed_off(floor, settings):
    settings["SCAN_EXCLUDE_BLOCKS"] = " ".join(
        name for name in setting(settings, "SCAN_EXCLUDE_BLOCKS").split() if name != "u_core_reset")
    return "plain_flops"


def stale_name_listed(floor, settings):
    settings["SCAN_EXCLUDE_BLOCKS"] = setting(settings, "SCAN_EXCLUDE_BLOCKS") + " u_core_up"
    return "plain_flops"


def to_scan_twin(block, inst):
    """Replace a plain flop by its scan twin in place, as the floorplan's swap does."""
    twin = block.getDataBase().findMaster(inst.getMaster().getName().replace("sg13g2_", "sg13g2_s", 1))
    name, origin, orient = inst.getName(), inst.getLocation(), inst.getOrient()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.setOrient(orient)
    flop.setLocation(*origin)
    flop.setPlacementStatus("PLACED")


def synchronizer_swapped(floor, settings):
    # The level synchronizers under a list that names them by stale instances
    names = setting(settings, "SCAN_EXCLUDE_BLOCKS").split()
    settings["SCAN_EXCLUDE_BLOCKS"] = " ".join(
        [name for name in names if name not in ("u_wr_peer_up", "u_rd_peer_up")] + ["u_core_up", "u_fabric_up"])
    swapped = [inst for inst in floor.block.getInsts()
               if re.search(r"[./]u_(wr|rd)_peer_up[./]", inst.getName().replace("\\", ""))]
    if not swapped:
        raise ValueError("no flop of a peer level synchronizer to swap")
    for inst in swapped:
        to_scan_twin(floor.block, inst)
    return "synchronizer_flops"


def chain_cut(floor, settings):
    net = floor.block.findBTerm("scan_in[9]").getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            iterm.disconnect()
    return "scan_chains"


def cell_in_channel(floor, settings):
    channel = keep_outs(settings, floor)[-1]
    inst = next(inst for inst in floor.block.getInsts()
                if inst.getMaster().isCore() and inst.isPlaced() and not inst.isFixed())
    inst.setLocation(channel[0], channel[1] + floor.row_height)
    return "placement"


def ratio_changed(floor, settings):
    settings["DIE_ASPECT_RATIO"] = "4.0"
    return "die_ratio"


def margin_changed(floor, settings):
    settings["CORE_MARGIN_Y_UM"] = "15.12"
    return "outline"


def signals_on_top_metal(floor, settings):
    settings["MAX_ROUTING_LAYER"] = "TopMetal1"
    return "routing_layers"


ALTERATIONS = [
    (sram_turned,             "2_floorplan"),
    (snapshot_turned,         "2_floorplan"),
    (column_moved,            "2_floorplan"),
    (tile_off_grid,           "2_floorplan"),
    (snapshot_over_column,    "2_floorplan"),
    (row_in_halo,             "2_floorplan"),
    (channel_unblocked,       "2_floorplan"),
    (tile_turned,             "2_floorplan"),
    (channel_widened,         "2_floorplan"),
    (crossing_cut,            "2_floorplan"),
    (strip_row_removed,       "2_floorplan"),
    (clock_pin_moved,         "2_floorplan"),
    (block_layers_raised,     "2_floorplan"),
    (pin_on_top_metal,        "2_floorplan"),
    (synchronizer_listed_off, "2_floorplan"),
    (stale_name_listed,       "2_floorplan"),
    (synchronizer_swapped,    "2_floorplan"),
    (ratio_changed,           "2_floorplan"),
    (margin_changed,          "2_floorplan"),
    (signals_on_top_metal,    "2_floorplan"),
    (strap_over_tile,         "3_pdn"),
    (chain_cut,               "4_place"),
    (cell_in_channel,         "4_place"),
]


def main():
    parser = argparse.ArgumentParser(description="Alter an acq_top database and see the check fail.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("database")
    args = parser.parse_args()

    passed, failed, skipped = 0, 0, []
    for alteration, stage in [(None, STAGES[0])] + ALTERATIONS:
        name = alteration.__name__ if alteration else "unaltered"
        if STAGES.index(args.stage) < STAGES.index(stage):
            skipped.append(name)
            print(f"SKIP {name}: needs the {stage} database, given {args.stage}")
            continue
        settings = load_settings(args.settings)
        db, block = load_block(args.database)
        expected = alteration(Floor(settings, block, db.getTech()), settings) if alteration else None
        record = Record(args.stage)
        run_checks(record, settings, db, block)
        odb.dbDatabase.destroy(db)

        ok = record.failures == [] if expected is None else expected in record.failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: failed {' '.join(record.failures) or 'nothing'}"
              f"{f', expected {expected}' if expected else ''}")
        passed += ok
        failed += not ok

    skipped_list = f", {len(skipped)} skipped ({' '.join(skipped)})" if skipped else ""
    print(f"test_check_top_floorplan: {passed} passed, {failed} failed{skipped_list}")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
