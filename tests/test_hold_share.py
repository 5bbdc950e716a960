# ==============================================================================
# test_hold_share.py : hold-buffer share on altered databases
# ==============================================================================
#
# Run with: openroad -python -exit tests/test_hold_share.py --tile-odb ODB
#             --top-odb ODB --work DIR --limit-pct N --edge-ports "PATTERN ..."

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import odb

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "hold_share.py")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def run(arguments, level, expect, odb_file):
    command = ["openroad", "-python", "-exit", SCRIPT, "--level", level, "--expect", expect,
               "--limit-pct", str(arguments.limit_pct)]
    if "edge" in expect:
        command += ["--edge-ports", arguments.edge_ports]
    result = subprocess.run(command + [odb_file], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines()
             if re.match(r"(PASS|FAIL|NOTE|hold share) ", line)]
    return result.returncode, lines


# ==============================================================================
# Alterations
# ==============================================================================
# Each changes one database and gives the line that must fail.
def repair_renamed(tile, top, patterns):
    for inst in tile.getInsts():
        if re.fullmatch(r"hold\d+|eco_hold_\d+_\d+", inst.getName().split("/")[-1]):
            inst.rename(inst.getName().replace("hold", "spare"))
    return "tile", "FAIL acq_tile repair"


# The delay cells at the edge inputs are taken out and their nets joined
def edge_bypassed(tile, top, patterns):
    ports = [bterm for bterm in tile.getBTerms()
             if bterm.getIoType() == "INPUT" and any(fnmatch.fnmatchcase(bterm.getName(), pattern)
                                                     for pattern in patterns)]
    removed = 0
    for bterm in ports:
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            for iterm in list(net.getITerms()):
                inst = iterm.getInst()
                if not iterm.isInputSignal() or not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                    continue
                output = inst.findITerm("X").getNet()
                if inst.getMaster().getName().startswith("sg13g2_dlygate"):
                    for load in list(output.getITerms()):
                        if load.isInputSignal():
                            load.disconnect()
                            load.connect(net)
                    odb.dbInst_destroy(inst)
                    removed += 1
                    pending.append(net)
                    break
                pending.append(output)
    if not removed:
        raise RuntimeError("edge_bypassed: no delay cell found at the edge inputs")
    return "tile", "FAIL acq_tile edge"


# Unplaced delay cells named as repair names them, over a tenth of the area
def repair_grown(tile, top, patterns):
    master = tile.getDataBase().findMaster("sg13g2_dlygate4sd3_1")
    dbu = tile.getDbUnitsPerMicron()
    cell = master.getWidth() * master.getHeight() / dbu / dbu
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
               for inst in tile.getInsts() if not inst.getMaster().isFiller())
    for index in range(int(area * 0.11 / cell) + 1):
        odb.dbInst_create(tile, master, f"hold{9000000 + index}")
    return "tile", "FAIL acq_tile share"


def sram_renamed(tile, top, patterns):
    for inst in top.getInsts():
        if inst.getName().endswith("_hold"):
            inst.rename(inst.getName()[:-len("_hold")] + "_spare")
    return "top", "FAIL acq_top sram"


ALTERATIONS = [repair_renamed, edge_bypassed, repair_grown, sram_renamed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--edge-ports", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0

    # Unaltered databases and a missing one
    cases = [("acq_tile", "repair,edge", arguments.tile_odb, 0, "hold share acq_tile: PASS"),
             ("acq_top", "repair,sram", arguments.top_odb, 0, "hold share acq_top: PASS"),
             ("acq_tile", "repair,edge", os.path.join(arguments.work, "missing.odb"), 1,
              "FAIL acq_tile database")]
    for level, expect, path, code, line in cases:
        returncode, lines = run(arguments, level, expect, path)
        ok = returncode == code and any(text.startswith(line) for text in lines)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} test_{level}_{os.path.basename(path)}: exit {returncode}, "
              f"{'; '.join(lines) or 'no result lines'}")

    # Altered databases
    for alteration in ALTERATIONS:
        tile_database, tile = load(arguments.tile_odb)
        top_database, top = load(arguments.top_odb)
        which, line = alteration(tile, top, arguments.edge_ports.split())
        path = os.path.join(arguments.work, f"{alteration.__name__}.odb")
        odb.write_db(tile_database if which == "tile" else top_database, path)
        level, expect = ("acq_tile", "repair,edge") if which == "tile" else ("acq_top", "repair,sram")
        returncode, lines = run(arguments, level, expect, path)
        failing = [text for text in lines if text.startswith("FAIL")]
        ok = returncode == 1 and any(text.startswith(line) for text in failing)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} test_{alteration.__name__}: exit {returncode}, "
              f"{'; '.join(failing) or 'nothing failed'}")
        os.remove(path)

    print(f"test_hold_share: {len(ALTERATIONS) + len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
