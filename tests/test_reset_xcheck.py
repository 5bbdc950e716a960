# =============================================================================
# test_reset_xcheck.py : reset X check on registers without their reset
# =============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))

import reset_xcheck
from gate_netlist import read_netlists
from netlist_faults import reconnect

OUT = ROOT / "build/sim_scripts/test_reset_xcheck"

# Output registers as synthesis names them
REGISTERS = {"m_axis_tvalid": r"(^|/)m_axis_tvalid\$_DFF",
             "s_axis_tready": r"(^|/)s_axis_tready\$_DFF"}


def run(top, tile, folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/reset_xcheck.py"),
                             "--top-netlist", str(top), "--tile-netlist", str(tile),
                             "--out", str(folder)],
                            capture_output=True, text=True, cwd=ROOT)
    folder.mkdir(parents=True, exist_ok=True)
    (folder.parent / f"{folder.name}.log").write_text(result.stdout + result.stderr)
    return result


def without_reset(top, output, folder):
    """Copy of the top netlist with the reset pin of one output register tied high."""
    modules = read_netlists([top])
    found = [instance.name for module in modules.values() for instance in module.instances
             if re.search(REGISTERS[output], instance.name)]
    assert len(found) == 1, f"{output} registers: {found}"
    folder.mkdir(parents=True, exist_ok=True)
    faulty_top = folder / f"acq_top_no_{output}_reset.v"
    faulty_top.write_text(reconnect(top.read_text(), found[0], "RESET_B", "1'b1"))
    return faulty_top


# One folder for each top netlist, so runs on two netlists can share the tree
@pytest.fixture(scope="module")
def out(netlists):
    return OUT / netlists[0].stem


@pytest.fixture(scope="module")
def good_run(netlists, out):
    top, tile = netlists
    return run(top, tile, out / "good")


@pytest.fixture(scope="module")
def tvalid_run(netlists, out):
    top, tile = netlists
    return run(without_reset(top, "m_axis_tvalid", out), tile, out / "no_tvalid_reset")


@pytest.fixture(scope="module")
def tready_run(netlists, out):
    top, tile = netlists
    return run(without_reset(top, "s_axis_tready", out), tile, out / "no_tready_reset")


def failures_of(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_show_marks_unknown_digits():
    assert reset_xcheck.show("1") == "1"
    assert reset_xcheck.show("000xxxxxxxxx") == "12'b000xxxxxxxxx"
    assert reset_xcheck.show("0011" + "0" * 27 + "z") == "32'h3000000z"


def test_check_flags_x_and_early_ready():
    outputs = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast"]
    samples = [(0, -1, 6000, {"s_axis_tready": "0", "m_axis_tvalid": "0", "m_axis_tlast": "0"}),
               (2, 1, 90000, {"s_axis_tready": "1", "m_axis_tvalid": "0", "m_axis_tlast": "z"})]
    failures = reset_xcheck.check(samples, outputs, outputs)
    assert any(failure.startswith("m_axis_tlast is z") for failure in failures)
    assert any(failure.startswith("s_axis_tready is 1 1 clk_fabric edges") for failure in failures)
    assert len(failures) == 2


@pytest.mark.tools
def test_netlist_passes(good_run):
    assert good_run.returncode == 0, good_run.stdout + good_run.stderr
    assert "reset_xcheck: 3 control outputs" in good_run.stdout


@pytest.mark.tools
def test_missing_tvalid_reset_fails(tvalid_run):
    assert tvalid_run.returncode == 1, tvalid_run.stdout + tvalid_run.stderr
    failures = failures_of(tvalid_run)
    assert any(line.startswith("FAIL m_axis_tvalid is x") for line in failures), failures
    assert not any("s_axis_tready" in line for line in failures), failures


# The register takes 0 from its synchronized core flag at the first edge, so
# only the sample before any clock edge shows the missing reset.
@pytest.mark.tools
def test_missing_tready_reset_fails_at_assertion(tready_run):
    assert tready_run.returncode == 1, tready_run.stdout + tready_run.stderr
    failures = failures_of(tready_run)
    assert any(line.startswith("FAIL s_axis_tready is x at 6.000 ns (asserted, no clock edge yet)")
               for line in failures), failures
    assert not any("m_axis" in line for line in failures), failures
