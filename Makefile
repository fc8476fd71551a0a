# vgw_slice: every result is rebuilt from committed files.
# Tool-specific steps live in tools/tools.mk.

SIGNOFF_CONFIG = signoff/vgw_slice.toml
PYTHON ?= python3

.PHONY: all ci model-test cases cases-check bench mutants lock signoff own-checks mbist-power clean bumps bumps-check

all: layout images views

include tools/tools.mk

# reference model unit tests
model-test:
	$(PYTHON) -m unittest discover -s model

# generated test cases
cases:
	$(PYTHON) tests/generate_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# sign-off's own groups on the sources
# sign-off runs at a fixed core count so they repeat
SIGNOFF_CORES ?= 8

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# supply feed points of the bumps, from the floorplan; the committed file must match
bumps: build/vgw_slice/floorplan.odb scripts/bumps.py
	$(PYTHON) scripts/bumps.py --def build/vgw_slice/floorplan.def --out signoff/bumps.toml

bumps-check: build/vgw_slice/floorplan.odb scripts/bumps.py
	$(PYTHON) scripts/bumps.py --def build/vgw_slice/floorplan.def --out build/vgw_slice/bumps.toml
	diff signoff/bumps.toml build/vgw_slice/bumps.toml

# what CI runs on every landing
ci: tools-check model-test cases-check bench mutants flow-ci bumps-check

# the whole sign-off from a clean checkout to GDS, then the project's own checks on the final netlist
FINAL = build/vgw_slice/layout/final.v
signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) own-checks

# the chains are reordered after the clock tree, so the checks read the final layout's description
own-checks: $(VIEWS)/chains.json
	$(MAKE) scan-shift netsim SCAN_NETLIST=$(FINAL) SCAN_DESCRIPTION=$(VIEWS)/chains.json SIM_NETLIST=$(FINAL) \
	  SIM_CHAINS=$(VIEWS)/chains.json
	$(MAKE) mbist-power

# the memory test's power and IR drop, by sign-off's own checks over the window in which every macro is accessed;
# the run is given by its plusargs, without the fault that the bench's memory-test run injects
mbist-power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D workload=+test=mbist -D power_from=mbist_window_start_ns \
	  -D power_to=mbist_window_end_ns -j $(SIGNOFF_CORES) --out build/signoff/mbist_power

clean:
	rm -rf build/vgw_slice
