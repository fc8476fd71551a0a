FLOW_BUILD ?= build/vgw_slice
# the top parameter's default, so the netlist is the design that sign-off reads
OPT_BYTES ?= $(shell sed -n 's/.*parameter int OPT_BYTES = \([0-9]*\).*/\1/p' rtl/vgw_slice.sv)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC ?= constraints/func.sdc
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR = $(FLOW_BUILD)/synth
LOGS = $(FLOW_BUILD)/logs
FLOW_SCRIPTS = $(wildcard flow/*.tcl)
LAYPNR = laypnr --no-guess -exit tools/laypnr_stage.tcl

.PHONY: synth floorplan place eqcheck early check-floorplan images flow-ci tools-check

# synthesis at the slow corner
synth: $(SYNTH_DIR)/vgw_slice.v
$(SYNTH_DIR)/vgw_slice.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings.tcl
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) OPT_BYTES=$(OPT_BYTES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

# floorplan: outline, macros, taps, pins, power grid and scan flops
floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(SYNTH_DIR)/vgw_slice.v $(FLOW_SCRIPTS)
	@mkdir -p $(LOGS)
	RESULTS=$(FLOW_BUILD) NETLIST=$(SYNTH_DIR)/vgw_slice.v THREADS=$(THREADS) STAGE=flow/floorplan.tcl CHECKS=power_grid \
	  $(LAYPNR) > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E "^outline|^scan flops" $(LOGS)/floorplan.log

# global and detailed placement with the timing report; --no-guess stops at a constraint that matches nothing,
# and the run fails on an illegal placement or an unconnected supply
place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_SCRIPTS) $(FLOW_SDC)
	RESULTS=$(FLOW_BUILD) SDC=$(FLOW_SDC) THREADS=$(THREADS) STAGE=flow/place.tcl CHECKS="placement power_grid" \
	  $(LAYPNR) > $(LOGS)/place.log 2>&1 \
	  || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -E "^place:" $(LOGS)/place.log

# the placed netlist against the RTL, with both scan enables held low and the open scan inputs tied in a copy
EQ_DIR = $(FLOW_BUILD)/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
eqcheck: $(EQ_DIR)/pass
$(EQ_DIR)/pass: $(FLOW_BUILD)/place.odb $(SYNTH_DIR)/vgw_slice.v tools/eqcheck_job.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 tools/eqcheck_job.py --synth $(SYNTH_DIR) --netlist $(FLOW_BUILD)/place.v --folder $(EQ_DIR) \
	  --threads $(THREADS) --libs $(EQ_LIBS)
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQ_DIR)/run.log
	@touch $@

# sign-off's early checks on the placed layout
early: $(FLOW_BUILD)/place.odb
	signoff run signoff/vgw_slice.toml --early $(FLOW_BUILD)/place.def

# floorplan and scan targets on the placed DEF
check-floorplan: $(FLOW_BUILD)/place.odb
	DEF=$(FLOW_BUILD)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^floorplan checks passed" $(LOGS)/check_floorplan.log

images: $(FLOW_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/floorplan.def IMAGE=$(abspath $(FLOW_BUILD))/floorplan.png \
	  openroad -no_splash -exit flow/image.tcl > $(LOGS)/images.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/place.def IMAGE=$(abspath $(FLOW_BUILD))/place.png \
	  openroad -no_splash -exit flow/image.tcl >> $(LOGS)/images.log 2>&1

# the CI path: synthesis, floorplan and placement, their checks, equivalence and sign-off's early run
flow-ci: synth floorplan place check-floorplan eqcheck early

# every tool the flow calls must be installed; a missing one fails the build
TOOLS = signoff gatesyn laypnr eqcheck openroad verilator
tools-check:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# netlist simulations of the wrapper, the memory test and reset in four states, on SIM_NETLIST (rtl for the sources).
# With a chain description in SIM_CHAINS the wrapper bench must find its serial lengths, else it measures them.
SIM_NETLIST ?= $(FLOW_BUILD)/place.v
SIM_BUILD ?= $(FLOW_BUILD)/netsim
SIM_CHAINS ?=
SIM_FAULT ?= +stuck_macro=u_nh1 +stuck_addr=173 +stuck_bit=21 +stuck_value=1
POPPY_SIM = poppy sim -nospecify --seed 1 --threads $(THREADS)

# $(1) bench, $(2) run, $(3) plusargs
define netsim_run
$(POPPY_SIM) -f $(SIM_BUILD)/$(1)/sources.f --top $(1)_tb $(3) > $(SIM_BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
  grep -v "^poppy: " $(SIM_BUILD)/$(1)/$(2).log; \
  [ $$status -eq 0 ] && grep -q "simulation PASS$$" $(SIM_BUILD)/$(1)/$(2).log \
  || { echo "$(2) simulation FAIL, log in $(SIM_BUILD)/$(1)/$(2).log"; exit 1; }
endef
NETSIM_PREPARE = python3 scripts/netsim.py --design $(SIM_NETLIST) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS))

.PHONY: netsim netsim-wrapper netsim-mbist netsim-four-state

netsim: netsim-wrapper netsim-mbist netsim-four-state

netsim-wrapper:
	@$(NETSIM_PREPARE) --bench wrapper --out $(SIM_BUILD)/wrapper
	@$(call netsim_run,wrapper,wrapper)

netsim-mbist:
	@$(NETSIM_PREPARE) --bench mbist --out $(SIM_BUILD)/mbist
	@$(call netsim_run,mbist,mbist)
	@$(call netsim_run,mbist,mbist_fault,$(SIM_FAULT))

netsim-four-state:
	@$(NETSIM_PREPARE) --bench four_state --out $(SIM_BUILD)/four_state
	@$(call netsim_run,four_state,four_state)

# the chain and instruction description from the stitched layout, and the shift simulation through every chain
SCAN_BUILD ?= $(FLOW_BUILD)/scan
.PHONY: scan-description scan-shift

scan-description: $(SCAN_BUILD)/chains.json
$(SCAN_BUILD)/chains.json: $(FLOW_BUILD)/place.odb scripts/chain_description.tcl
	@mkdir -p $(SCAN_BUILD)
	DEF=$(FLOW_BUILD)/place.def OUT=$@ openroad -no_splash -exit scripts/chain_description.tcl > $(LOGS)/chain_description.log 2>&1 \
	  || { tail -20 $(LOGS)/chain_description.log; exit 1; }

scan-shift: $(SCAN_BUILD)/chains.json
	python3 tests/scan/scan_shift.py --netlist $(FLOW_BUILD)/place.v --description $(SCAN_BUILD)/chains.json \
	  --build $(SCAN_BUILD)/sim --threads $(THREADS)
