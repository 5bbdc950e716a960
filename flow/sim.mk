# ==============================================================================
# sim.mk : gate-level scan shift and reset X checks
# ==============================================================================

BUILD_ROOT ?= build
PYTHON     ?= python3

TOP_NETLIST  ?= $(BUILD_ROOT)/acq_top/6_final.v
TILE_NETLIST ?= $(BUILD_ROOT)/acq_tile/6_final.v
SIM_DIR      := $(BUILD_ROOT)/sim_scripts
SIM_JOBS     := 4
SIM_NETLISTS := --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST)
SIM_TESTS    := TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) SIM_JOBS=$(SIM_JOBS) \
                $(PYTHON) -m pytest -q -p no:cacheprovider

.PHONY: scan-shift test-scan-shift reset-xcheck test-reset-xcheck sim-place-netlist

# Every chain shifted in Icarus and held to its traced and specified length
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SIM_NETLISTS) --spec doc/specification.rst \
	  --out $(SIM_DIR)/scan_shift --jobs $(SIM_JOBS)

# The check must fail a broken, a looped and a clock-mixed chain
test-scan-shift:
	$(SIM_TESTS) tests/test_scan_shift.py

# Control outputs from an all-X start through both resets
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(SIM_NETLISTS) --out $(SIM_DIR)/reset_xcheck

# The check must fail the netlist with the m_axis_tvalid register's reset removed
test-reset-xcheck:
	$(SIM_TESTS) tests/test_reset_xcheck.py

# Netlist of the placed top, with its scan chains, until the flow writes 6_final.v
sim-place-netlist:
	@mkdir -p $(SIM_DIR)
	echo "read_db $(BUILD_ROOT)/acq_top/4_place.odb; write_verilog $(SIM_DIR)/acq_top_4_place.v" \
	  > $(SIM_DIR)/write_place_netlist.tcl
	openroad -no_init -exit $(SIM_DIR)/write_place_netlist.tcl
