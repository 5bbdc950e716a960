# =============================================================================
# test_dump_latency.py : dump chain latency check on altered traces
# =============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import dump_latency

SCRIPT = ROOT / "scripts/dump_latency.py"
SPEC = ROOT / "doc/specification.rst"
TRACE = ROOT / os.environ.get("DUMP_TRACE", "build/dump_latency/workload.trace")

CYCLE = re.compile(r"cycle=(\d+)")


@pytest.fixture(scope="module")
def budget():
    return dump_latency.spec_budget(SPEC)


@pytest.fixture(scope="module")
def workload():
    """Trace of the bench's workload run, as make dump-latency saved it."""
    if not TRACE.is_file():
        pytest.fail(f"no trace {TRACE}; run make dump-latency first")
    return TRACE.read_text().splitlines()


def judged(lines, budget):
    return dump_latency.judge(lines, *budget)[1]


def failing(lines, budget, pattern):
    failures = judged(lines, budget)
    assert failures, "the altered trace passed"
    assert any(re.search(pattern, failure) for failure in failures), failures[:5]
    return failures


def cycle_of(line):
    return int(CYCLE.search(line).group(1))


def with_cycle(line, cycle):
    return CYCLE.sub(f"cycle={cycle}", line)


def arrival_index(lines, tile, budget):
    """Index of the arrival line of the first sum sent from a tile."""
    base, step = budget[0], budget[1]
    for line in lines:
        if f".u_tile{tile}." in line:
            fields = line.split()[4:]
            due = cycle_of(line) + base + step * tile
            for index, other in enumerate(lines):
                if other.startswith("dump_trace arrive") and other.split()[4:] == fields \
                        and cycle_of(other) == due:
                    return index
    raise AssertionError(f"no sum from tile {tile} in the trace")


# =============================================================================
# Specification and the unaltered run
# =============================================================================

def test_spec_gives_three_plus_two_per_tile(budget):
    assert budget == (3, 2, 3, 9)


def test_spec_without_rule_is_an_error(tmp_path):
    spec = tmp_path / "spec.rst"
    spec.write_text("Dump chain\n----------\n\nNo latency given.\n")
    with pytest.raises(dump_latency.CheckError):
        dump_latency.spec_budget(spec)


def test_workload_trace_passes(workload, budget):
    summary, failures = dump_latency.judge(workload, *budget)
    assert failures == []
    assert sorted(summary["latencies"]) == [0, 1, 2, 3]
    assert summary["departures"] == summary["arrivals"] > 0


# =============================================================================
# Altered traces
# =============================================================================

@pytest.mark.parametrize("tile", [0, 3])
def test_sum_delayed_a_cycle(workload, budget, tile):
    lines = list(workload)
    index = arrival_index(lines, tile, budget)
    lines[index] = with_cycle(lines[index], cycle_of(lines[index]) + 1)
    failing(lines, budget, rf"from tile {tile} .* takes {3 + 2 * tile + 1} cycles, over its budget")


def test_sum_lost(workload, budget):
    lines = list(workload)
    del lines[arrival_index(lines, 2, budget)]
    failing(lines, budget, r"from tile 2 .* never reaches the combiner")


def test_two_sums_in_one_cycle(workload, budget):
    lines = list(workload)
    index = arrival_index(lines, 1, budget)
    previous = max((position for position, line in enumerate(lines)
                    if line.startswith("dump_trace arrive") and cycle_of(line) < cycle_of(lines[index])),
                   key=lambda position: cycle_of(lines[position]))
    lines[index] = with_cycle(lines[index], cycle_of(lines[previous]))
    failing(lines, budget, r"^2 sums reach the combiner in cycle")


def test_sum_arrives_twice(workload, budget):
    lines = list(workload)
    index = arrival_index(lines, 0, budget)
    last = max(cycle_of(line) for line in lines if line.startswith("dump_trace arrive"))
    lines.insert(-1, with_cycle(lines[index], last + 100))
    failing(lines, budget, r"arrives twice")


def test_sum_from_nowhere(workload, budget):
    lines = list(workload)
    last = max(cycle_of(line) for line in lines if line.startswith("dump_trace arrive"))
    lines.insert(-1, f"dump_trace arrive acq_tb.dut.u_combiner.u_dump_probe cycle={last + 100} "
                     "window=12 cell=0 i=0 q=0")
    failing(lines, budget, r"without leaving a lane")


def test_sum_changed(workload, budget):
    lines = list(workload)
    index = arrival_index(lines, 3, budget)
    lines[index] = re.sub(r" i=(\d+)", lambda match: f" i={int(match.group(1)) ^ 1}", lines[index])
    failing(lines, budget, r"changes on the way")


def test_two_sums_share_a_chain_slot(workload, budget):
    lines = list(workload)
    index = arrival_index(lines, 1, budget)
    fields = lines[index].split()[4:]
    departure = next(position for position, line in enumerate(lines)
                     if line.startswith("dump_trace depart") and line.split()[4:] == fields
                     and cycle_of(line) == cycle_of(lines[index]) - 5)
    previous = max(cycle_of(line) for line in lines
                   if line.startswith("dump_trace arrive") and cycle_of(line) < cycle_of(lines[index]))
    lines[departure] = with_cycle(lines[departure], previous - 5)
    failing(lines, budget, r"2 sums share the chain slot")


def test_tile_without_sums(workload, budget):
    sent = {(tuple(line.split()[4:]), cycle_of(line) + 9) for line in workload if ".u_tile3." in line}
    lines = [line for line in workload if ".u_tile3." not in line
             and (tuple(line.split()[4:]), cycle_of(line)) not in sent]
    assert len(lines) == len(workload) - 2 * len(sent)
    failures = failing(lines, budget, r"no sums from tile 3")
    assert not any("never reaches" in failure for failure in failures)


def test_empty_trace(budget):
    failing([], budget, r"empty trace")
    failing(["dump_trace end cycle=100"], budget, r"empty trace")


def test_unread_line(workload, budget):
    lines = list(workload)
    lines[len(lines) // 2] = lines[len(lines) // 2][:40]
    failing(lines, budget, r"unread trace line")


def test_cut_off_trace(workload, budget):
    failing(workload[:-1], budget, r"0 end records")


# =============================================================================
# Script
# =============================================================================

def run_script(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_script_fails_a_delayed_trace(workload, budget, tmp_path):
    lines = list(workload)
    index = arrival_index(lines, 3, budget)
    lines[index] = with_cycle(lines[index], cycle_of(lines[index]) + 1)
    trace = tmp_path / "delayed.trace"
    trace.write_text("\n".join(lines) + "\n")
    result = run_script("--trace", str(trace), "--out", str(tmp_path))
    assert result.returncode == 1
    assert "over its budget of 9" in result.stdout
    assert "dump latency: FAIL" in (tmp_path / "dump_latency.rpt").read_text()


def test_script_fails_a_missing_trace(tmp_path):
    result = run_script("--trace", str(tmp_path / "absent.trace"), "--out", str(tmp_path))
    assert result.returncode == 1
    assert "trace not read" in result.stdout


# A stand-in bench prints the saved trace and a verdict
@pytest.mark.parametrize("verdict, code", [("BENCH PASS", 0), ("BENCH FAIL", 1), ("", 1)])
def test_script_reads_the_bench_verdict(workload, tmp_path, verdict, code):
    bench = tmp_path / "bench"
    bench.write_text(f"#!/bin/sh\ncat {TRACE}\necho '{verdict}'\n")
    bench.chmod(0o755)
    result = run_script("--bench", str(bench), "--out", str(tmp_path))
    assert result.returncode == code, result.stdout
    if code:
        assert "did not pass" in result.stdout
