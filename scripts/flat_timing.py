# ==============================================================================
# flat_timing.py : flat timing results against the crossing and clock limits
# ==============================================================================
#
# Run with: python3 scripts/flat_timing.py --tiles "u_tile0 ..." RESULTS...
# where each RESULTS file is one session of scripts/flat_timing.tcl.

import argparse
import re
import sys

CORNERS = ("slow", "fast")
NUMBER = r"-?\d+(?:\.\d+)?"

PATTERNS = {
    "session": re.compile(r"session mode (\S+) corner (\S+) top_clock (propagated|ideal)"),
    "input": re.compile(r"input (top_netlist|top_spef|tile_netlist|tile_spef|sdc) (\S+)"),
    "tile": re.compile(r"tile (\S+) (\S+) cells (\d+)"),
    "annotation": re.compile(r"annotation unannotated (\d+) partial (\d+)"),
    "group": re.compile(rf"group (\S+) (\S+) (\S+) (setup|hold) (\d+) ({NUMBER}) (\S+) (\S+)"),
    "design": re.compile(rf"design (setup|hold) ({NUMBER}) ({NUMBER}) (\d+) (\S+)"),
    "clock": re.compile(rf"clock (\S+) sinks (\d+) macros (\d+) unclocked (\d+)"
                        rf"(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) skew ({NUMBER})"
                        rf" late ({NUMBER}) earliest (\S+) latest (\S+))?"),
    "level": re.compile(rf"level (\S+) sinks (\d+)(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}))?"),
    "end": re.compile(r"end (\d+) s"),
}


class Session:
    def __init__(self, path):
        self.path = path
        self.mode = None
        self.corner = None
        self.top_clock = None
        self.inputs = {}
        self.tiles = {}
        self.annotation = None
        self.groups = {}
        self.design = {}
        self.clock = None
        self.levels = {}
        self.ended = False
        self.errors = []

    @property
    def name(self):
        return f"{self.mode} {self.corner}"


def read_session(path):
    session = Session(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        session.errors.append(f"cannot read {path}: {error.strerror}")
        return session
    if not lines:
        session.errors.append(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = PATTERNS[kind].fullmatch(line) if kind in PATTERNS else None
        if not match:
            session.errors.append(f"{path}:{number}: cannot read '{line}'")
            continue
        values = match.groups()
        if session.ended:
            session.errors.append(f"{path}:{number}: '{line}' after the end line")
        elif kind == "session":
            if session.mode is not None:
                session.errors.append(f"{path}:{number}: a second session line")
            session.mode, session.corner, session.top_clock = values
        elif kind == "input":
            session.inputs[values[0]] = values[1]
        elif kind == "tile":
            session.tiles[values[0]] = (values[1], int(values[2]))
        elif kind == "annotation":
            session.annotation = (int(values[0]), int(values[1]))
        elif kind == "group":
            source, sink, family, check, paths, slack, start, end = values
            session.groups[(source, sink, family, check)] = (int(paths), float(slack), start, end)
        elif kind == "design":
            session.design[values[0]] = (float(values[1]), float(values[2]), int(values[3]), values[4])
        elif kind == "clock":
            session.clock = values
        elif kind == "level":
            session.levels[values[0]] = values[1:]
        elif kind == "end":
            session.ended = True
    if session.mode is None:
        session.errors.append(f"{path}: no session line")
    if lines and not session.ended:
        session.errors.append(f"{path}: no end line, so the session stopped early")
    return session


# ==============================================================================
# Expected crossings
# ==============================================================================
# The broadcast runs west to east from the top's logic, the dump chain east to
# west into it, and the scan chains west to east through the tiles.
def expected_groups(top_owner, tiles):
    groups = [(top_owner, tiles[0], "bc"), (tiles[0], top_owner, "dump")]
    for west, east in zip(tiles, tiles[1:]):
        groups += [(west, east, "bc"), (east, west, "dump"), (west, east, "scan")]
    return groups


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def result(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def slack_text(entry):
    return "no path" if entry is None else f"{entry[1]:+.3f} ns ({entry[0]} endpoints)"


def judge_session(session, tiles, clock, max_insertion, max_skew, judge, table):
    label = session.name
    expected = expected_groups("top", tiles)

    # Tiles and parasitics
    missing = [name for name in tiles if name not in session.tiles]
    extra = [name for name in session.tiles if name not in tiles]
    modules = {module for module, _ in session.tiles.values()}
    counts = {cells for _, cells in session.tiles.values()}
    judge.result(f"{label} tiles", not missing and not extra and len(modules) == 1 and len(counts) == 1,
                 f"{', '.join(session.tiles)} as {'/'.join(sorted(modules))} with "
                 f"{'/'.join(str(count) for count in sorted(counts))} cells each, one netlist "
                 f"({session.inputs.get('tile_netlist', 'none')}) and one parasitics file "
                 f"({session.inputs.get('tile_spef', 'none')})"
                 + (f"; missing {', '.join(missing)}" if missing else "")
                 + (f"; not named {', '.join(extra)}" if extra else ""))
    if session.annotation is None:
        judge.result(f"{label} annotation", False, "no annotation line")
    else:
        unannotated, partial = session.annotation
        judge.result(f"{label} annotation", unannotated == 0 and partial == 0,
                     f"{unannotated} loaded drivers without parasitics, {partial} partly annotated")

    # Crossings
    table.append(f"{label}, top clock {session.top_clock}")
    table.append(f"  {'crossing':<30} {'setup ns':>9} {'hold ns':>9} {'endpoints':>10}")
    seen = set()
    for source, sink, family in expected:
        entries = [session.groups.get((source, sink, family, check)) for check in ("setup", "hold")]
        seen.add((source, sink, family))
        cells = [f"{entry[1]:+9.3f}" if entry else f"{'none':>9}" for entry in entries]
        counts = "/".join(str(entry[0]) if entry else "0" for entry in entries)
        table.append(f"  {source + ' > ' + sink + ' ' + family:<30} {cells[0]} {cells[1]} {counts:>10}")
        for check, entry in zip(("setup", "hold"), entries):
            ok = entry is not None and entry[0] > 0 and entry[1] >= 0
            detail = slack_text(entry)
            if entry is not None:
                detail += f", {entry[2]} to {entry[3]}"
            judge.result(f"{label} {check} {family} {source} > {sink}", ok, detail)
    for (source, sink, family, check), entry in sorted(session.groups.items()):
        if (source, sink, family) in seen:
            continue
        ports = "port" in (source, sink)
        ok = ports and entry[1] >= 0
        what = "port path" if ports else "crossing between tiles that are not neighbours"
        judge.result(f"{label} {check} {family} {source} > {sink}", ok,
                     f"{what}, {slack_text(entry)}, {entry[2]} to {entry[3]}")
        table.append(f"  {source + ' > ' + sink + ' ' + family + ' ' + check:<30} "
                     f"{entry[1]:+9.3f} ({what})")

    # One layout at every position
    for name in tiles:
        worst = {}
        for (source, sink, family, check), entry in session.groups.items():
            if name in (source, sink) and (source, sink, family) in seen:
                direction = "in" if sink == name else "out"
                key = (direction, check)
                worst[key] = min(worst.get(key, entry[1]), entry[1])
        parts = [f"{direction} {check} {worst[(direction, check)]:+.3f}" if (direction, check) in worst
                 else f"{direction} {check} none"
                 for direction in ("in", "out") for check in ("setup", "hold")]
        ok = len(worst) == 4 and min(worst.values()) >= 0
        judge.result(f"{label} position {name}", ok, ", ".join(parts) + " ns")

    # Whole design
    for check in ("setup", "hold"):
        entry = session.design.get(check)
        if entry is None:
            judge.result(f"{label} design {check}", False, "no design line")
            continue
        worst, total, violations, endpoint = entry
        judge.result(f"{label} design {check}", worst >= 0,
                     f"worst {worst:+.3f} ns at {endpoint}, total {total:.3f} ns, "
                     f"{violations} failing endpoints")

    # Flat clock
    if session.clock is None:
        judge.result(f"{label} clock", False, "no clock line")
        return
    name, sinks, macros, unclocked, lowest, mean, highest, skew, late, earliest, latest = session.clock
    if name != clock:
        judge.result(f"{label} clock", False, f"the session measured {name}, not {clock}")
    if int(sinks) == 0 or highest is None:
        judge.result(f"{label} clock", False, f"no sink of {name} has an arrival")
        return
    judge.result(f"{label} clock sinks", int(unclocked) == 0,
                 f"{sinks} register and macro clock pins ({macros} macros), {unclocked} without an arrival")
    judge.result(f"{label} clock insertion", float(highest) <= max_insertion,
                 f"min {float(lowest):.3f} mean {float(mean):.3f} max {float(highest):.3f} ns "
                 f"(latest late arrival {float(late):.3f} ns) against {max_insertion} ns, latest {latest}")
    judge.result(f"{label} clock skew", float(skew) <= max_skew,
                 f"{float(skew):.3f} ns against {max_skew} ns, {earliest} to {latest}")
    for level in ["top"] + tiles:
        values = session.levels.get(level)
        ok = values is not None and int(values[0]) > 0 and values[1] is not None
        detail = "no sink" if not ok else (f"{values[0]} sinks, min {float(values[1]):.3f} "
                                           f"mean {float(values[2]):.3f} max {float(values[3]):.3f} ns")
        judge.result(f"{label} clock level {level}", ok, detail)
    table.append(f"  clock {name}: {sinks} sinks, insertion {float(lowest):.3f} / {float(mean):.3f} / "
                 f"{float(highest):.3f} ns, skew {float(skew):.3f} ns")
    table.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", required=True, help="tile instances, west to east")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    tiles = arguments.tiles.split()
    if len(tiles) < 2:
        parser.error("--tiles needs at least two instances")

    judge = Judge()
    table = []
    sessions = [read_session(path) for path in arguments.results]
    for session in sessions:
        for error in session.errors:
            judge.result("results", False, error)
        if session.mode is not None:
            judge_session(session, tiles, arguments.clock, arguments.max_insertion,
                          arguments.max_skew, judge, table)

    # Both corners of every mode, one view and one set of netlists
    covered = {(session.mode, session.corner) for session in sessions if session.mode}
    for mode in sorted({mode for mode, _ in covered}):
        for corner in CORNERS:
            judge.result(f"{mode} {corner} session", (mode, corner) in covered,
                         "read" if (mode, corner) in covered else "no results")
    if "func" not in {mode for mode, _ in covered}:
        judge.result("func session", False, "no results in the func mode")
    views = {session.top_clock for session in sessions if session.mode}
    netlists = {(session.inputs.get("top_netlist"), session.inputs.get("tile_netlist"))
                for session in sessions if session.mode}
    judge.result("netlists", len(netlists) == 1,
                 "; ".join(f"top {top}, tile {tile}" for top, tile in sorted(netlists, key=str)))
    if "ideal" in views:
        judge.result("top clock", False, "the top's clock net was taken as ideal, which is an estimate only")

    print("\n".join(table))
    print("\n".join(judge.lines))
    print(f"flat timing: {judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed or not judge.passed else 0


if __name__ == "__main__":
    sys.exit(main())
