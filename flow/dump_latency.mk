# ==============================================================================
# dump_latency.mk : dump chain latency from lane to combiner
# ==============================================================================

BUILD_ROOT ?= build
PYTHON     ?= python3

DUMP_DIR  ?= $(BUILD_ROOT)/dump_latency
DUMP_RUN  ?= test=workload
DUMP_JOBS := 4

.PHONY: dump-latency test-dump-latency

# Bench built with the dump probes, one traced run, every sum paired
dump-latency:
	@mkdir -p $(DUMP_DIR)
	$(PYTHON) scripts/dump_latency.py --design design.json --spec doc/specification.rst \
	  --run $(DUMP_RUN) --out $(DUMP_DIR) --jobs $(DUMP_JOBS)

# The check must fail the saved trace with a sum delayed, lost, doubled, changed
# or sharing a cycle, and a trace that is empty, cut off or unread
test-dump-latency:
	@mkdir -p $(DUMP_DIR)/tests
	DUMP_TRACE=$(DUMP_DIR)/workload.trace $(PYTHON) -m pytest -q -p no:cacheprovider \
	  tests/test_dump_latency.py --basetemp=$(abspath $(DUMP_DIR))/tests/pytest \
	  > $(DUMP_DIR)/tests/test_dump_latency.log 2>&1; \
	status=$$?; cat $(DUMP_DIR)/tests/test_dump_latency.log; exit $$status
