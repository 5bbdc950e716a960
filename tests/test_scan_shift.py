# =============================================================================
# test_scan_shift.py : scan shift check on planted chain faults
# =============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))

import gate_sim
import scan_shift
from gate_netlist import Design, Tracer, read_cell_models, read_netlists
from netlist_faults import reconnect, swap_connections

OUT = ROOT / "build/sim_scripts/test_scan_shift"


# =============================================================================
# Specification table and measurement
# =============================================================================

SPEC = ROOT / "doc/specification.rst"


def test_spec_table_gives_twelve_chains():
    chains = scan_shift.spec_chains(SPEC)
    assert sorted(chains) == list(range(12))
    assert {chains[index].clock for index in range(11)} == {"clk_core"}
    assert chains[11].clock == "clk_fabric"
    assert len({(chains[index].low, chains[index].high) for index in range(8)}) == 1
    for index in range(8, 12):
        assert chains[index].low == chains[index].high > 0


def test_spec_table_values_are_read(tmp_path):
    spec = tmp_path / "spec.rst"
    spec.write_text(
        "Scan\n====\n\n"
        "=======  ==============  =====  ==============\n"
        "Chain    Clock           Flops  Length\n"
        "=======  ==============  =====  ==============\n"
        "0 to 1   ``clk_core``    tile   2,344 to 2,348\n"
        "2        ``clk_fabric``  top    1,649\n"
        "=======  ==============  =====  ==============\n")
    chains = scan_shift.spec_chains(spec)
    assert sorted(chains) == [0, 1, 2]
    assert (chains[1].clock, chains[1].low, chains[1].high) == ("clk_core", 2344, 2348)
    assert (chains[2].clock, chains[2].low, chains[2].high) == ("clk_fabric", 1649, 1649)


def test_spec_without_table_is_an_error(tmp_path):
    spec = tmp_path / "spec.rst"
    spec.write_text("Scan\n====\n\nNo table here.\n")
    with pytest.raises(ValueError):
        scan_shift.spec_chains(spec)


def shifted(sent, length, fill="x"):
    return fill * length + sent[:len(sent) + 1 - length]


@pytest.fixture
def sent():
    bits = scan_shift.patterns_for({0: scan_shift.Chain(0, "clk_core", 1, 1)}, [0], 900)
    return bits[0]


def test_measure_finds_the_length(sent):
    chain = scan_shift.Chain(0, "clk_core", 600, 600)
    measured, first, error = scan_shift.measure(chain, sent, list(shifted(sent, 600)), 1)
    assert (measured, first, error) == (600, 600, None)


def test_measure_reads_an_inverted_chain(sent):
    chain = scan_shift.Chain(0, "clk_core", 600, 600)
    chain.inverted = 1
    flipped = sent.translate(str.maketrans("01", "10"))
    assert scan_shift.measure(chain, sent, list(shifted(flipped, 600)), 1)[0] == 600
    chain.inverted = 0
    assert scan_shift.measure(chain, sent, list(shifted(flipped, 600)), 1)[0] is None


def test_measure_fails_on_x_and_constants(sent):
    chain = scan_shift.Chain(0, "clk_core", 600, 600)
    _, _, error = scan_shift.measure(chain, sent, list("x" * (len(sent) + 1)), 1)
    assert "X or Z" in error
    _, _, error = scan_shift.measure(chain, sent, list("0" * (len(sent) + 1)), 1)
    assert "never repeats" in error
    received = list(shifted(sent, 600))
    received[700] = "x"
    _, _, error = scan_shift.measure(chain, sent, received, 1)
    assert error is not None


# =============================================================================
# Planted faults
# =============================================================================

def tile_chain(design, index):
    tracer = Tracer(design)
    flops, _, _ = tracer.walk("acq_tile", f"scan_in[{index}]")
    return flops


def top_chain(design, index):
    flops, _ = Tracer(design).chain("acq_top", "scan_in", "scan_out", index)
    return flops


@pytest.fixture(scope="module")
def faulty_run(netlists):
    """One run on copies with four planted faults.

    Chain 2: the scan input of a flop in the middle of the tile's chain 2 tied
    to 0. Chain 9: scan inputs of flops 1000 and 2000 exchanged, which closes
    flops 1000 to 1999 into a loop and leaves 1,000 fewer on the chain. Chains 10 and
    11: a clk_core flop of chain 10 and a clk_fabric flop of chain 11 change
    places, so both lengths stay as traced and only the clocks disagree.
    """
    top_path, tile_path = netlists
    modules = read_netlists([top_path, tile_path])
    cells = read_cell_models(gate_sim.cell_model_paths(gate_sim.cells_used(modules)))
    design = Design(modules, cells)

    tile_text = tile_path.read_text()
    tile_flops = tile_chain(design, 2)
    tile_text = reconnect(tile_text, tile_flops[len(tile_flops) // 2], "SCD", "1'b0")

    top_text = top_path.read_text()
    chain9 = top_chain(design, 9)
    top_text = swap_connections(top_text, chain9[1000], chain9[2000], "SCD")
    chain10 = top_chain(design, 10)
    chain11 = top_chain(design, 11)
    top_text = swap_connections(top_text, chain10[1500], chain11[300], "SCD")
    top_text = swap_connections(top_text, chain10[1501], chain11[301], "SCD")

    out = OUT / top_path.stem
    out.mkdir(parents=True, exist_ok=True)
    faulty_top = out / "acq_top_faults.v"
    faulty_tile = out / "acq_tile_faults.v"
    faulty_top.write_text(top_text)
    faulty_tile.write_text(tile_text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"),
                             "--top-netlist", str(faulty_top), "--tile-netlist", str(faulty_tile),
                             "--spec", str(SPEC),
                             "--out", str(out / "run"), "--jobs", os.environ.get("SIM_JOBS", "4")],
                            capture_output=True, text=True, cwd=ROOT)
    (out / "scan_shift_faults.log").write_text(result.stdout + result.stderr)
    return result


def row(report, index):
    match = re.search(rf"(?m)^{index}\s+clk_\w+\s.*\s(pass|FAIL)$", report)
    assert match, f"no row for chain {index}"
    return match.group(0).split()


@pytest.mark.tools
def test_faulty_netlist_fails(faulty_run):
    assert faulty_run.returncode == 1, faulty_run.stdout + faulty_run.stderr


@pytest.mark.tools
def test_broken_connection_fails_trace_and_shift(faulty_run):
    report = faulty_run.stdout
    assert re.search(r"FAIL chain 2: trace in u_tile0: stops after \d+ flops", report)
    assert re.search(r"FAIL chain 2: simulation: output never repeats the input", report)


# Lengths of the chains with faults, as the specification's scan table gives them
@pytest.fixture(scope="module")
def lengths():
    chains = scan_shift.spec_chains(SPEC)
    return {index: chains[index].low for index in (9, 10, 11)}


@pytest.mark.tools
def test_exchanged_scan_inputs_shorten_the_chain(faulty_run, lengths):
    report = faulty_run.stdout
    left = lengths[9] - 1000
    assert f"FAIL chain 9: traced {left} flops, the specification gives {lengths[9]}" in report
    assert row(report, 9)[5] == str(left)


@pytest.mark.tools
def test_flops_of_two_clocks_exchanged_fail_the_shift(faulty_run, lengths):
    report = faulty_run.stdout
    for index in (10, 11):
        length = lengths[index]
        assert (f"FAIL chain {index}: shifts in {length - 1} cycles, "
                f"the netlist holds {length} flops") in report


@pytest.mark.tools
def test_other_chains_pass(faulty_run):
    report = faulty_run.stdout
    for index in (0, 1, 3, 4, 5, 6, 7, 8):
        fields = row(report, index)
        assert fields[-1] == "pass", fields
        assert fields[3] == fields[5], fields
    assert "scan_shift: 12 chains, 8 pass, 4 fail" in report
