# Scan shift simulation of the gate-level netlists

PYTHON ?= python3
SCAN_SIM_DIR ?= build/scan_sim

.PHONY: scan-shift scan-shift-lane scan-shift-top

# Each level runs one Icarus process, so make -j2 runs both at once
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(PYTHON) tests/scan/run_shift.py --level lane --out $(SCAN_SIM_DIR)

scan-shift-top:
	$(PYTHON) tests/scan/run_shift.py --level top --out $(SCAN_SIM_DIR)
