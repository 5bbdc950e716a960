# =============================================================================
# conftest.py : markers and netlist paths of the tests
# =============================================================================

import os
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def pytest_configure(config):
    config.addinivalue_line("markers", "tools: needs Icarus Verilog, the kit's models and the netlists")


@pytest.fixture(scope="session")
def netlists():
    """Top and tile netlists, from TOP_NETLIST and TILE_NETLIST as make passes them."""
    top = ROOT / os.environ.get("TOP_NETLIST", "build/acq_top/6_final.v")
    tile = ROOT / os.environ.get("TILE_NETLIST", "build/acq_tile/6_final.v")
    for path in (top, tile):
        if not path.is_file():
            pytest.fail(f"no netlist {path}")
    return top, tile
