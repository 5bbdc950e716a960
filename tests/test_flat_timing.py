# =============================================================================
# test_flat_timing.py : flat timing judge and session on bad inputs
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import flat_timing

TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
LIMITS = ["--clock", "clk_core", "--max-insertion", "5.1", "--max-skew", "0.7"]


# =============================================================================
# Results
# =============================================================================
def session_lines(mode="func", corner="slow", view="propagated"):
    lines = [f"session mode {mode} corner {corner} top_clock {view}",
             "input top_netlist /build/acq_top/6_final.v",
             f"input top_spef /build/acq_top/reports/6_final_{corner}.spef",
             "input tile_netlist /build/acq_tile/6_final.v",
             f"input tile_spef /build/acq_tile/reports/6_final_{corner}.spef",
             "input sdc /constraints/acq_top.sdc"]
    lines += [f"tile {name} acq_tile cells 28644" for name in TILES]
    lines.append("annotation unannotated 0 partial 0")
    for source, sink, family in flat_timing.expected_groups("top", TILES):
        for check, slack in (("setup", "4.321"), ("hold", "0.123")):
            lines.append(f"group {source} {sink} {family} {check} 16 {slack} {source}/q {sink}/d")
    lines += ["group port u_tile0 scan setup 8 2.000 scan_in[0] u_tile0/d",
              "design setup 0.150 0.000 0 u_tile1/a/D",
              "design hold 0.020 0.000 0 top/b/D",
              "clock clk_core sinks 29861 macros 12 unclocked 0 min 3.900 mean 4.200 max 4.450 "
              "skew 0.550 late 4.600 earliest top/a/CLK latest u_tile3/b/CLK",
              "level top sinks 11097 min 3.900 mean 4.100 max 4.300"]
    lines += [f"level {name} sinks 4691 min 4.100 mean 4.300 max 4.450" for name in TILES]
    lines.append("end 150 s")
    return lines


def write(tmp_path, name, lines):
    path = tmp_path / name
    path.write_text("".join(line + "\n" for line in lines))
    return path


def judge(capsys, *paths):
    sys.argv = ["flat_timing.py", "--tiles", " ".join(TILES), *LIMITS, *map(str, paths)]
    code = flat_timing.main()
    output = capsys.readouterr().out
    return code, [line for line in output.splitlines() if line.startswith("FAIL")], output


def both_corners(tmp_path, slow=None, fast=None):
    return (write(tmp_path, "slow.txt", slow or session_lines()),
            write(tmp_path, "fast.txt", fast or session_lines(corner="fast")))


def replaced(lines, old, new):
    matches = [index for index, line in enumerate(lines) if line.startswith(old)]
    assert matches, f"no line starts with '{old}'"
    return [new if index in matches else line for index, line in enumerate(lines)]


def test_good_results_pass(tmp_path, capsys):
    code, failures, output = judge(capsys, *both_corners(tmp_path))
    assert code == 0 and not failures, output
    assert "flat timing: " in output and ", 0 failed" in output


# =============================================================================
# Judge on bad results
# =============================================================================
BAD = {
    "missing_group": (lambda lines: [line for line in lines
                                     if not line.startswith("group u_tile1 u_tile2 bc")],
                      "func slow setup bc u_tile1 > u_tile2: no path"),
    "crossing_without_paths": (lambda lines: replaced(lines, "group u_tile3 u_tile2 dump hold",
                                                      "group u_tile3 u_tile2 dump hold 0 0.100 a b"),
                               "func slow hold dump u_tile3 > u_tile2"),
    "hold_missed": (lambda lines: replaced(lines, "group u_tile0 u_tile1 bc hold",
                                           "group u_tile0 u_tile1 bc hold 16 -0.004 u_tile0/q u_tile1/d"),
                    "func slow hold bc u_tile0 > u_tile1: -0.004 ns"),
    "setup_missed": (lambda lines: replaced(lines, "group u_tile0 top dump setup",
                                            "group u_tile0 top dump setup 42 -0.010 u_tile0/q top/d"),
                     "func slow setup dump u_tile0 > top"),
    "position_missed": (lambda lines: replaced(lines, "group u_tile3 u_tile2 dump setup",
                                               "group u_tile3 u_tile2 dump setup 48 -0.200 u_tile3/q u_tile2/d"),
                        "func slow position u_tile3"),
    "not_neighbours": (lambda lines: lines[:-1] + ["group u_tile0 u_tile2 bc setup 1 3.000 a b", lines[-1]],
                       "func slow setup bc u_tile0 > u_tile2: crossing between tiles that are not neighbours"),
    "port_path_missed": (lambda lines: replaced(lines, "group port u_tile0 scan setup",
                                                "group port u_tile0 scan setup 8 -1.000 scan_in[0] u_tile0/d"),
                         "func slow setup scan port > u_tile0: port path"),
    "design_hold": (lambda lines: replaced(lines, "design hold", "design hold -0.012 -0.040 5 u_tile2/c/D"),
                    "func slow design hold"),
    "insertion": (lambda lines: replaced(lines, "clock clk_core",
                                         "clock clk_core sinks 29861 macros 12 unclocked 0 min 4.600 "
                                         "mean 4.900 max 5.150 skew 0.550 late 5.300 earliest a latest b"),
                  "func slow clock insertion"),
    "skew": (lambda lines: replaced(lines, "clock clk_core",
                                    "clock clk_core sinks 29861 macros 12 unclocked 0 min 3.700 "
                                    "mean 4.200 max 4.450 skew 0.750 late 4.600 earliest a latest b"),
             "func slow clock skew: 0.750 ns"),
    "unclocked_sinks": (lambda lines: replaced(lines, "clock clk_core",
                                               "clock clk_core sinks 29861 macros 12 unclocked 3 min 3.900 "
                                               "mean 4.200 max 4.450 skew 0.550 late 4.600 earliest a latest b"),
                        "func slow clock sinks"),
    "no_sinks": (lambda lines: replaced(lines, "clock clk_core", "clock clk_core sinks 0 macros 0 unclocked 0"),
                 "func slow clock: no sink"),
    "level_without_sinks": (lambda lines: replaced(lines, "level u_tile2", "level u_tile2 sinks 0"),
                            "func slow clock level u_tile2: no sink"),
    "unannotated": (lambda lines: replaced(lines, "annotation", "annotation unannotated 3 partial 0"),
                    "func slow annotation: 3 loaded drivers"),
    "tile_cells_differ": (lambda lines: replaced(lines, "tile u_tile2", "tile u_tile2 acq_tile cells 28650"),
                          "func slow tiles"),
    "tile_missing": (lambda lines: [line for line in lines if not line.startswith("tile u_tile3")],
                     "func slow tiles"),
    "unread_line": (lambda lines: lines[:3] + ["slack 0.1 somewhere"] + lines[3:],
                    "results: "),
    "cut_off": (lambda lines: lines[:-5], "results: "),
    "no_session_line": (lambda lines: lines[1:], "results: "),
    "ideal_view": (lambda lines: replaced(lines, "session", "session mode func corner slow top_clock ideal"),
                   "top clock: the top's clock net was taken as ideal"),
    "no_design_line": (lambda lines: [line for line in lines if not line.startswith("design setup")],
                       "func slow design setup: no design line"),
}


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_results_fail(tmp_path, capsys, name):
    alter, expected = BAD[name]
    code, failures, output = judge(capsys, *both_corners(tmp_path, slow=alter(session_lines())))
    assert code == 1, output
    assert any(line.startswith("FAIL " + expected) for line in failures), "\n".join(failures)


def test_missing_file_fails(tmp_path, capsys):
    slow, _ = both_corners(tmp_path)
    code, failures, _ = judge(capsys, slow, tmp_path / "absent.txt")
    assert code == 1
    assert any("cannot read" in line for line in failures)
    assert any(line.startswith("FAIL func fast session") for line in failures)


def test_empty_file_fails(tmp_path, capsys):
    slow, _ = both_corners(tmp_path)
    code, failures, _ = judge(capsys, slow, write(tmp_path, "empty.txt", []))
    assert code == 1
    assert any("is empty" in line for line in failures)


def test_fast_corner_missing_fails(tmp_path, capsys):
    slow, _ = both_corners(tmp_path)
    code, failures, _ = judge(capsys, slow)
    assert code == 1
    assert failures == ["FAIL func fast session: no results"]


def test_other_netlist_fails(tmp_path, capsys):
    fast = replaced(session_lines(corner="fast"), "input tile_netlist",
                    "input tile_netlist /build/acq_tile/5_cts.v")
    code, failures, _ = judge(capsys, *both_corners(tmp_path, fast=fast))
    assert code == 1
    assert any(line.startswith("FAIL netlists") for line in failures)


# =============================================================================
# Judge on the last flat run
# =============================================================================
# Every line of a real session is read, and one crossing taken out of it fails.
def last_results():
    directory = ROOT / os.environ.get("FLAT_DIR", "build/flat_timing")
    paths = sorted(directory.glob("flat_*_*.txt"))
    if not paths:
        pytest.fail(f"no results in {directory}: make flat-timing first")
    return paths


def test_last_run_is_read(capsys):
    for path in last_results():
        session = flat_timing.read_session(path)
        assert not session.errors, session.errors
        assert session.ended and session.clock is not None and len(session.design) == 2


def test_last_run_without_a_crossing_fails(tmp_path, capsys):
    path = last_results()[0]
    lines = path.read_text().splitlines()
    session = flat_timing.read_session(path)
    west, east = TILES[1], TILES[2]
    kept = [line for line in lines if not line.startswith(f"group {west} {east} bc ")]
    assert len(kept) == len(lines) - 2
    partner = "fast" if session.corner == "slow" else "slow"
    other = replaced(lines, "session", f"session mode {session.mode} corner {partner} "
                                       f"top_clock {session.top_clock}")
    code, failures, _ = judge(capsys, write(tmp_path, "cut.txt", kept), write(tmp_path, "other.txt", other))
    assert code == 1
    assert any(line.startswith(f"FAIL {session.mode} {session.corner} setup bc {west} > {east}: no path")
               for line in failures)


# =============================================================================
# Session on bad inputs
# =============================================================================
# One slow corner session with one input spoilt must stop with the reason and
# leave no results.
def session(tmp_path, **changes):
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": "func", "FLAT_CORNER": "slow", "FLAT_TOP": "acq_top", "FLAT_TILE": "acq_tile",
        "FLAT_TILES": " ".join(TILES), "FLAT_CLOCK": "clk_core", "FLAT_TOP_CLOCK": "propagated",
        "FLAT_SDC": str(ROOT / "constraints/acq_top.sdc"),
        "FLAT_RESULTS": str(tmp_path / "results.txt"), "FLAT_REPORT": str(tmp_path / "report.rpt")})
    for name in ("FLAT_LIBS", "FLAT_TOP_NETLIST", "FLAT_TILE_NETLIST", "FLAT_TOP_SPEF", "FLAT_TILE_SPEF"):
        if name not in environment:
            pytest.fail(f"{name} is not set")
    environment.update(changes)
    result = subprocess.run(["sta", "-threads", environment.get("FLAT_THREADS", "4"), "-no_init", "-exit",
                             str(ROOT / "scripts/flat_timing.tcl")],
                            env=environment, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def test_session_missing_parasitics(tmp_path):
    code, log = session(tmp_path, FLAT_TILE_SPEF=str(tmp_path / "absent.spef"))
    assert code != 0
    assert "absent.spef is missing or empty" in log
    assert not (tmp_path / "results.txt").exists()


def test_session_abstract_tile(tmp_path):
    stub = tmp_path / "stub.v"
    stub.write_text("module acq_tile_spare (input a, output b);\n  assign b = a;\nendmodule\n")
    code, log = session(tmp_path, FLAT_TILE_NETLIST=str(stub))
    assert code != 0
    assert "is not linked to the tile netlist" in log or "holds no cells" in log, log[-2000:]
    assert not (tmp_path / "results.txt").exists()


def test_session_foreign_parasitics(tmp_path):
    code, log = session(tmp_path, FLAT_TILE_SPEF=os.environ["FLAT_TOP_SPEF"])
    assert code != 0
    assert "warnings while reading" in log, log[-2000:]
    assert not (tmp_path / "results.txt").exists()
