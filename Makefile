# vgw_slice: every result is rebuilt from committed files.
# Tool-specific steps live in tools/tools.mk.

SIGNOFF_CONFIG = signoff/vgw_slice.toml
PYTHON ?= python3

.PHONY: all ci model-test cases cases-check bench mutants lock signoff own-checks mbist-power clean bumps bumps-check \
  handoff handoff-read clock-gates mbist-macros

all: layout images views

# hand-off package, the sign-off run that it belongs to, and the scratch folder of its read
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_READ ?= $(FLOW_BUILD)/handoff_read
SIGNOFF_RUN ?= build/signoff/vgw_slice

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

# every clock gate under the bench's workload and memory-test runs on the RTL, after a copy with one gate's test
# enable inverted has failed
clock-gates:
	$(PYTHON) tests/clock_gates/clock_gates.py --build build/clock_gates --threads $(THREADS)

# the memory test on the RTL with a stuck bit in each macro in turn, which it must name with its address, after a
# copy whose u_nh1 collar never compares has failed the u_nh1 run
mbist-macros:
	$(PYTHON) tests/netlist/mbist_macros.py --build build/mbist_macros --make "$(MAKE)" --threads $(THREADS)

# supply feed points of the bumps, from the floorplan; the committed file must match
bumps: build/vgw_slice/floorplan.odb scripts/bumps.py
	$(PYTHON) scripts/bumps.py --def build/vgw_slice/floorplan.def --out signoff/bumps.toml

bumps-check: build/vgw_slice/floorplan.odb scripts/bumps.py
	$(PYTHON) scripts/bumps.py --def build/vgw_slice/floorplan.def --out build/vgw_slice/bumps.toml
	diff signoff/bumps.toml build/vgw_slice/bumps.toml

# what CI runs on every landing
ci: tools-check model-test cases-check bench mutants clock-gates mbist-macros four-state-rtl tb-reset-access tb-clock-switch flow-ci extest-timing bumps-check

# the whole sign-off from a clean checkout to GDS, then the project's own checks on the final netlist
FINAL = build/vgw_slice/layout/final.v
SIGNOFF_ARGS ?=
signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

# the chains are reordered after the clock tree, so the checks read the final layout's description
own-checks: $(VIEWS)/chains.json
	$(MAKE) scan-shift netsim netsim-unknown-input-negative SCAN_NETLIST=$(FINAL) SCAN_DESCRIPTION=$(VIEWS)/chains.json \
	  SIM_NETLIST=$(FINAL) SIM_CHAINS=$(VIEWS)/chains.json
	$(MAKE) mbist-power

# the unknown-input simulation must pass on SIM_NETLIST and fail on a copy with one clock gate's enable on a
# functional input pin
.PHONY: netsim-unknown-input-negative
netsim-unknown-input-negative:
	$(PYTHON) tests/netlist/rewired_gate_enable.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	  --build $(SIM_BUILD)/unknown_input_negative --make "$(MAKE)" --threads $(THREADS)

# the memory test's power and IR drop, by sign-off's own checks over the window in which every macro is accessed;
# the run is given by its plusargs, without the fault that the bench's memory-test run injects
mbist-power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D workload=+test=mbist -D power_from=mbist_window_start_ns \
	  -D power_to=mbist_window_end_ns -j $(SIGNOFF_CORES) --out build/signoff/mbist_power

# the routed layout as sign-off judged it, its views, each mode's SDC resolved on sign-off's parasitics, and those
# parasitics in one folder with a manifest. The layout is never rebuilt here (-o), so that a source changed since
# sign-off cannot put another layout in its place, and the packing fails where the DEF or GDS is not the one that
# sign-off read.
handoff:
	$(MAKE) --no-print-directory -o $(LAYOUT)/final.odb views $(RESOLVED_FILES)
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/manifest.py --out $(HANDOFF) --signoff $(SIGNOFF_RUN)/report.json --database $(LAYOUT)/final.odb \
	  --file vgw_slice.odb=$(LAYOUT)/final.odb --file vgw_slice.def=$(LAYOUT)/final.def \
	  --file vgw_slice.gds=$(LAYOUT)/final.gds --view vgw_slice.lef=$(VIEWS)/vgw_slice.lef \
	  $(foreach corner,$(VIEW_CORNERS),--view vgw_slice_$(corner).lib=$(VIEWS)/vgw_slice_$(corner).lib) \
	  $(foreach corner,$(VIEW_CORNERS),--view vgw_slice_shift_$(corner).lib=$(VIEWS)/vgw_slice_shift_$(corner).lib) \
	  --file vgw_slice_ss.spef=$(SIGNOFF_RUN)/parasitics/SS.spef --file vgw_slice_tt.spef=$(SIGNOFF_RUN)/parasitics/TT.spef \
	  --file vgw_slice_ff.spef=$(SIGNOFF_RUN)/parasitics/FF.spef --view vgw_slice.v=$(VIEWS)/vgw_slice.v \
	  $(foreach sdc,$(notdir $(wildcard constraints/*.sdc)),--file $(sdc)=$(VIEWS)/$(sdc)) \
	  $(foreach sdc,$(notdir $(RESOLVED_FILES)),--view $(sdc)=$(VIEWS)/$(sdc)) \
	  --view chains.json=$(VIEWS)/chains.json --view pin_order.csv=$(VIEWS)/pin_order.csv \
	  --file signoff_report.json=$(SIGNOFF_RUN)/report.json

# the integrator's read of the package, from its folder, the signed-off constraints and the timer's sessions on it
handoff-read: $(HANDOFF_READ)/database.def $(HANDOFF_SESSIONS)
	$(PYTHON) scripts/read_handoff.py $(HANDOFF) --constraints constraints --database-def $< --sessions $(HANDOFF_READ)

# scan-out paths of the parallel external test, from the last cell of each boundary segment to wpo, in the shift and
# capture modes, and the capture paths from the ready pins into the logic that they hold, each mode and corner in a
# session of its own. EXTEST_DEF may name the routed DEF, SHIFT_SDC and CAPTURE_SDC other constraints.
EXTEST_DEF ?= $(FLOW_BUILD)/place.def
EXTEST_OUT ?= $(FLOW_BUILD)/extest_timing/$(basename $(notdir $(EXTEST_DEF)))
SHIFT_SDC ?= constraints/shift.sdc
CAPTURE_SDC ?= constraints/capture.sdc
.PHONY: extest-timing
extest-timing: $(EXTEST_DEF:.def=.odb)
	@mkdir -p $(EXTEST_OUT) && rm -f $(EXTEST_OUT)/*.dict $(EXTEST_OUT)/*.rpt
	@for part in shift:ss shift:ff capture:ss capture:ff; do \
	  mode=$${part%:*}; corner=$${part#*:}; sdc=$$([ $$mode = shift ] && echo $(SHIFT_SDC) || echo $(CAPTURE_SDC)); \
	  log=$(EXTEST_OUT)/$${mode}_$$corner.log; \
	  PART=$$part SDC=$$sdc DEF=$(EXTEST_DEF) OUT=$(EXTEST_OUT) THREADS=$(THREADS) \
	    openroad -no_splash -exit tb/extest_timing.tcl > $$log 2>&1 || tail -3 $$log; \
	done
	@PART=report DEF=$(EXTEST_DEF) OUT=$(EXTEST_OUT) tclsh tb/extest_timing.tcl

clean:
	rm -rf build/vgw_slice
