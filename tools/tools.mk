FLOW_BUILD ?= build/vgw_slice
# the top parameter's default, so the netlist is the design that sign-off reads
OPT_BYTES ?= $(shell sed -n 's/.*parameter int OPT_BYTES = \([0-9]*\).*/\1/p' rtl/vgw_slice.sv)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC ?= constraints/func.sdc
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR = $(FLOW_BUILD)/synth
LOGS = $(FLOW_BUILD)/logs
LAYPNR = laypnr --no-guess -exit tools/laypnr_stage.tcl

# a stage is redone when the content of its inputs changes, not their dates: it depends on a stamp of their
# checksums and its settings, which is rewritten only when these differ
STAMPS = $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) && echo 'settings: $(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

.PHONY: synth floorplan place eqcheck early check-floorplan images flow-ci tools-check

# synthesis at the slow corner
INPUTS_synth = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/settings.tcl
SETTINGS_synth = OPT_BYTES=$(OPT_BYTES)
$(STAMPS)/synth.sum: $(INPUTS_synth)
synth: $(SYNTH_DIR)/vgw_slice.v
$(SYNTH_DIR)/vgw_slice.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) OPT_BYTES=$(OPT_BYTES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

# floorplan: outline, macros, taps, pins, power grid and scan flops
INPUTS_floorplan = $(SYNTH_DIR)/vgw_slice.v $(addprefix flow/,floorplan.tcl libraries.tcl settings.tcl scan_replace.tcl \
  macros.tcl pins.tcl pdn.tcl) tools/laypnr_stage.tcl
$(STAMPS)/floorplan.sum: $(INPUTS_floorplan)
floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	RESULTS=$(FLOW_BUILD) NETLIST=$(SYNTH_DIR)/vgw_slice.v THREADS=$(THREADS) STAGE=flow/floorplan.tcl CHECKS=power_grid \
	  $(LAYPNR) > $(LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E "^outline|^scan flops" $(LOGS)/floorplan.log

# global and detailed placement with the timing report; --no-guess stops at a constraint that matches nothing,
# and the run fails on an illegal placement or an unconnected supply
INPUTS_place = $(FLOW_BUILD)/floorplan.odb $(addprefix flow/,place.tcl libraries.tcl settings.tcl scan_stitch.tcl \
  report_timing.tcl) $(FLOW_SDC) tools/laypnr_stage.tcl
$(STAMPS)/place.sum: $(INPUTS_place)
place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: $(STAMPS)/place.sum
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

# clock tree, routing and finishing, each from the stage before, at two corners. The macros' one view is read for
# both, which laypnr reports as a library read twice (STA-1140), and the fast RVT library gives XOR2x2 and XNOR2x2 an
# extra arc without a condition beside the slow library's conditional ones, which it passes by (STA-1122). The checks
# that end a run name no corner and take the first, the slow one (STA-1556). The router reads the density rules of
# the technology LEF's top layers and holds none of them (DRT-9890); the kit has no density fill. Its LEF has no
# antenna rules either, which the antenna check reports (ANT-9700). CTS_ARGS holds the tree builder's own options.
CTS_ARGS ?= -max_skew 20
LAYOUT_STAGE = RESULTS=$(FLOW_BUILD) SDC=$(FLOW_SDC) THREADS=$(THREADS)
LAYPNR_CORNERS = laypnr --no-guess --allow STA-1140,STA-1122,STA-1556,DRT-9890,ANT-9700 -exit tools/laypnr_stage.tcl
CORNER_INPUTS = $(addprefix flow/,settings.tcl corners.tcl clocks.tcl report_corners.tcl) tools/laypnr_stage.tcl

.PHONY: cts global-route congestion route eco finish gds layout

INPUTS_cts = $(FLOW_BUILD)/place.odb flow/cts.tcl flow/scan_reorder.tcl $(CORNER_INPUTS) $(FLOW_SDC)
SETTINGS_cts = $(CTS_ARGS)
$(STAMPS)/cts.sum: $(INPUTS_cts)
cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(LAYOUT_STAGE) CTS_ARGS="$(CTS_ARGS)" STAGE=flow/cts.tcl CHECKS="placement power_grid clocked" \
	  $(LAYPNR_CORNERS) > $(LOGS)/cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E "^cts:" $(LOGS)/cts.log

# global route with repair; it stops on overflow
INPUTS_global_route = $(FLOW_BUILD)/cts.odb flow/global_route.tcl $(CORNER_INPUTS) $(FLOW_SDC)
$(STAMPS)/global_route.sum: $(INPUTS_global_route)
global-route: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/global_route.odb: $(STAMPS)/global_route.sum
	$(LAYOUT_STAGE) STAGE=flow/global_route.tcl CHECKS="placement power_grid clocked" \
	  $(LAYPNR_CORNERS) > $(LOGS)/global_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/global_route.log; exit 1; }
	@grep -E "^global_route:" $(LOGS)/global_route.log

congestion: $(FLOW_BUILD)/global_route.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/global_route.def IMAGE=$(abspath $(FLOW_BUILD))/congestion.png THREADS=$(THREADS) \
	  REPORT=$(abspath $(FLOW_BUILD))/reports/congestion.openroad.rpt openroad -no_splash -exit flow/congestion_image.tcl \
	  > $(LOGS)/congestion.log 2>&1 || { tail -20 $(LOGS)/congestion.log; exit 1; }

# fill and detailed route
INPUTS_route = $(FLOW_BUILD)/global_route.odb flow/route.tcl flow/extract.tcl $(CORNER_INPUTS) $(FLOW_SDC)
$(STAMPS)/route.sum: $(INPUTS_route)
route: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/route.odb: $(STAMPS)/route.sum
	$(LAYOUT_STAGE) STAGE=flow/route.tcl CHECKS="placement power_grid routed" \
	  $(LAYPNR_CORNERS) > $(LOGS)/route.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/route.log; exit 1; }
	@grep -E "^route:" $(LOGS)/route.log

# repair of the last violations on the routed database, a round in each mode. The rules round reads no SDC, so
# that nets held constant in every mode get their slew and load repaired too. The serial mode's clocks on the
# clock muxes take a session of the fast corner alone, where only hold can fail, and a last functional round
# checks what the test modes' repairs did to it
ECO_ROUNDS ?= rules func capture shift mbist serial:fast func rules
INPUTS_eco = $(FLOW_BUILD)/route.odb flow/eco.tcl flow/extract.tcl $(CORNER_INPUTS) $(wildcard constraints/*.sdc)
SETTINGS_eco = $(ECO_ROUNDS)
$(STAMPS)/eco.sum: $(INPUTS_eco)
eco: $(FLOW_BUILD)/eco.odb
$(FLOW_BUILD)/eco.odb: $(STAMPS)/eco.sum
	@rm -f $(LOGS)/eco.log
	from=route; for round in $(ECO_ROUNDS); do \
	  mode=$${round%%:*}; corners=$$(echo $$round | sed -n 's/^[^:]*://p'); \
	  $(LAYOUT_STAGE) SDC=constraints/$$mode.sdc ECO_FROM=$$from ECO_MODE=$$mode FLOW_CORNERS="$$corners" \
	    STAGE=flow/eco.tcl CHECKS="placement power_grid routed" $(LAYPNR_CORNERS) >> $(LOGS)/eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(LOGS)/eco.log; exit 1; }; \
	  from=eco; \
	done
	@grep -E "^eco_\w+: (\w+ (setup|hold)|repair|nothing)" $(LOGS)/eco.log

# final database, DEF, netlist and parasitics, and the GDS merged from the cells' layouts
LAYOUT = $(FLOW_BUILD)/layout
INPUTS_finish = $(FLOW_BUILD)/eco.odb flow/finish.tcl flow/extract.tcl $(CORNER_INPUTS) $(FLOW_SDC)
$(STAMPS)/finish.sum: $(INPUTS_finish)
finish: $(LAYOUT)/final.odb
$(LAYOUT)/final.odb: $(STAMPS)/finish.sum
	@mkdir -p $(LAYOUT)
	$(LAYOUT_STAGE) STAGE=flow/finish.tcl CHECKS="placement power_grid routed" \
	  $(LAYPNR_CORNERS) > $(LOGS)/finish.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/finish.log; exit 1; }
	@grep -E "^finish:" $(LOGS)/finish.log

# the stream carries the committer date of the last commit that changed the layout's sources, not the time of the
# merge, so that a rebuild of the same sources gives the same bytes, whatever documents were committed since
GDS_DATE ?= $(shell git log -1 --format=%ct -- rtl constraints flow design.json tools/tools.mk tools/synth.tcl \
  tools/laypnr_stage.tcl 2>/dev/null)
gds: $(LAYOUT)/final.gds
INPUTS_gds = $(LAYOUT)/final.odb flow/merge_gds.py
SETTINGS_gds = GDS_DATE=$(GDS_DATE)
$(STAMPS)/gds.sum: $(INPUTS_gds)
$(LAYOUT)/final.gds: $(STAMPS)/gds.sum
	@[ -n "$(GDS_DATE)" ] || { echo "gds: no date of the layout sources, the GDS needs a git checkout or GDS_DATE"; exit 1; }
	$(PYTHON) flow/merge_gds.py --def $(LAYOUT)/final.def --gds $@ --date $(GDS_DATE) > $(LOGS)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -3 $(LOGS)/gds.log

layout: gds congestion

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

.PHONY: netsim netsim-wrapper netsim-mbist netsim-four-state netsim-unknown-input

netsim: netsim-wrapper netsim-mbist netsim-four-state netsim-unknown-input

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

# the internal-test captures with every functional input unknown; it needs a stitched netlist and its chain description
netsim-unknown-input:
	@$(NETSIM_PREPARE) --bench unknown_input --out $(SIM_BUILD)/unknown_input
	@$(call netsim_run,unknown_input,unknown_input)

# every run of the testbench on the RTL in four states, with behavioural stand-ins for the kit cells that the RTL
# instantiates. A run passes only if the bench passes and the simulator reports no failed assertion and no error.
FOUR_STATE_RTL ?= $(FLOW_BUILD)/four_state_rtl
BENCH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
.PHONY: four-state-rtl

four-state-rtl:
	@mkdir -p $(FOUR_STATE_RTL)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(FOUR_STATE_RTL)/runs.txt
	@grep -q . $(FOUR_STATE_RTL)/runs.txt || { echo "four-state-rtl: design.json lists no bench runs"; exit 1; }
	@failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z_]*\).*/\1/p'); \
	  [ -n "$$name" ] || { failed=1; echo "no test named in '$$plusargs'"; continue; }; \
	  log=$(FOUR_STATE_RTL)/$$name.log; \
	  $(POPPY_SIM) -f tests/four_state_rtl/sources.f $(RTL_FILES) $(BENCH_FILES) --top vgw_slice_tb $$plusargs \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "^ERROR:" $$log; then \
	    echo "$$name: PASS"; \
	  else \
	    failed=1; echo "$$name: FAIL (exit $$status, $$(grep -c "^ERROR:" $$log) errors), log in $$log"; \
	    grep -E -A1 "^ERROR:|^BENCH FAIL" $$log | head -4; \
	  fi; \
	done < $(FOUR_STATE_RTL)/runs.txt; \
	[ $$failed -eq 0 ]

# directed benches of the RTL in four states, each a top of its own beside the stand-in cells. A run passes only
# if it ends with TEST PASS, the simulator exits 0 and it reports no error.
DIRECTED ?= $(FLOW_BUILD)/directed
.PHONY: tb-reset-access tb-clock-switch

# $(1) bench top
define directed_run
@mkdir -p $(DIRECTED)
@log=$(DIRECTED)/$(1).log; \
  $(POPPY_SIM) -f tests/four_state_rtl/sources.f $(RTL_FILES) tb/$(1).sv --top $(1) > $$log 2>&1 < /dev/null; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -qx "TEST PASS" $$log && ! grep -q "^ERROR:" $$log; then \
    echo "$(1): PASS"; \
  else \
    echo "$(1): FAIL (exit $$status, $$(grep -c "^ERROR:" $$log) errors), log in $$log"; \
    grep -E "^ERROR:|^TEST " $$log | head -5; \
    exit 1; \
  fi
endef

# then on a copy whose reset wait flag toggles while the pclk side's reset is unseen (sign-off's mutant 95), which
# must end with TEST FAIL
TOGGLED = $(DIRECTED)/pending_toggles
tb-reset-access:
	$(call directed_run,reset_access_tb)
	@rm -rf $(TOGGLED) && mkdir -p $(TOGGLED) && cp -r rtl $(TOGGLED)/ \
	  && patch -s -d $(TOGGLED) -p1 < tests/reset_access/pending_toggles.patch
	@log=$(TOGGLED)/reset_access_tb.log; \
	  $(POPPY_SIM) -f tests/four_state_rtl/sources.f $(addprefix $(TOGGLED)/,$(RTL_FILES)) tb/reset_access_tb.sv \
	    --top reset_access_tb > $$log 2>&1 < /dev/null; \
	  if grep -q "^TEST FAIL" $$log; then \
	    echo "reset_access_tb with the wait flag toggling: fails as it must, $$(grep -m1 ' cases, ' $$log)"; \
	  else \
	    echo "reset_access_tb did not fail with the wait flag toggling, log in $$log"; exit 1; \
	  fi

tb-clock-switch:
	$(call directed_run,clock_switch_tb)

# the chain and instruction description from the stitched layout, and the shift simulation through every chain
SCAN_BUILD ?= $(FLOW_BUILD)/scan
.PHONY: scan-description scan-shift

scan-description: $(SCAN_BUILD)/chains.json
$(SCAN_BUILD)/chains.json: $(FLOW_BUILD)/place.odb scripts/chain_description.tcl
	@mkdir -p $(SCAN_BUILD)
	DEF=$(FLOW_BUILD)/place.def OUT=$@ openroad -no_splash -exit scripts/chain_description.tcl > $(LOGS)/chain_description.log 2>&1 \
	  || { tail -20 $(LOGS)/chain_description.log; exit 1; }

SCAN_NETLIST ?= $(FLOW_BUILD)/place.v
SCAN_DESCRIPTION ?= $(SCAN_BUILD)/chains.json
scan-shift: $(SCAN_DESCRIPTION)
	@python3 tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --description $(SCAN_DESCRIPTION) --build $(SCAN_BUILD)/sim
	@$(POPPY_SIM) -f $(SCAN_BUILD)/sim/sources.f --top scan_shift_tb > $(SCAN_BUILD)/sim/scan_shift.log 2>&1; status=$$?; \
	  grep -v "^poppy: " $(SCAN_BUILD)/sim/scan_shift.log; \
	  [ $$status -eq 0 ] && grep -q "^scan shift PASS$$" $(SCAN_BUILD)/sim/scan_shift.log \
	  || { echo "scan shift FAIL, log in $(SCAN_BUILD)/sim/scan_shift.log"; exit 1; }

# hand-off views from the final database: the abstract, timing models of the functional and the shift mode for
# each corner in a session of their own, each mode's SDC, the netlist and parasitics, the chain description and the
# pin order. The model leaves out the exceptions with -to, the clock crossings, which only makes it tighter (LPN-0006).
VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = ss ff tt
VIEW_FILES = $(VIEWS)/vgw_slice.lef $(VIEW_CORNERS:%=$(VIEWS)/vgw_slice_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/vgw_slice_shift_%.lib) \
  $(patsubst constraints/%,$(VIEWS)/%,$(wildcard constraints/*.sdc)) $(VIEWS)/vgw_slice.v $(VIEWS)/vgw_slice.spef \
  $(VIEWS)/chains.json $(VIEWS)/pin_order.csv
LAYPNR_VIEWS = RESULTS=$(FLOW_BUILD) VIEWS=$(VIEWS) THREADS=$(THREADS) laypnr --no-guess --allow LPN-0006 -exit flow/views.tcl
.PHONY: views

views: $(VIEW_FILES)
	@du -h $(VIEW_FILES)

$(VIEWS)/vgw_slice.lef: $(LAYOUT)/final.odb flow/views.tcl
	VIEW=abstract $(LAYPNR_VIEWS) > $(LOGS)/views_abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/views_abstract.log; exit 1; }
	@grep -E "^abstract:" $(LOGS)/views_abstract.log

$(VIEWS)/vgw_slice_%.lib: $(LAYOUT)/final.odb flow/views.tcl $(FLOW_SDC)
	VIEW=$* MODEL=vgw_slice_$* SDC=$(FLOW_SDC) $(LAYPNR_VIEWS) > $(LOGS)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/views_$*.log; exit 1; }

# the parallel test port has arcs only in the shift mode
$(VIEWS)/vgw_slice_shift_%.lib: $(LAYOUT)/final.odb flow/views.tcl constraints/shift.sdc
	VIEW=$* MODEL=vgw_slice_shift_$* SDC=constraints/shift.sdc $(LAYPNR_VIEWS) > $(LOGS)/views_shift_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/views_shift_$*.log; exit 1; }

# each mode's SDC written out with the reference pins that sign-off's helper picks, so that it reads without the
# helper. They come from sign-off's parasitics, so they are written for the hand-off and not by make views. The
# session loads the three corners, which reads the macros' one view three times (STA-1140) and meets the fast RVT
# library's extra XOR arcs (STA-1122).
RESOLVED_FILES = $(patsubst constraints/%.sdc,$(VIEWS)/vgw_slice_%.resolved.sdc,$(wildcard constraints/*.sdc))
SIGNOFF_PARASITICS = $(SIGNOFF_RUN)/parasitics
$(VIEWS)/vgw_slice_%.resolved.sdc: $(LAYOUT)/final.odb flow/views.tcl constraints/%.sdc \
  $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/TT.spef $(SIGNOFF_PARASITICS)/FF.spef
	VIEW=constraints SDC=constraints/$*.sdc PARASITICS=$(SIGNOFF_PARASITICS) OUT=$@ RESULTS=$(FLOW_BUILD) VIEWS=$(VIEWS) \
	  THREADS=$(THREADS) laypnr --no-guess --allow STA-1140,STA-1122 -exit flow/views.tcl > $(LOGS)/views_resolved_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/views_resolved_$*.log; exit 1; }

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vgw_slice.v: $(LAYOUT)/final.odb
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/final.v $@

$(VIEWS)/vgw_slice.spef: $(LAYOUT)/final.odb
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/final.spef $@

$(VIEWS)/chains.json: $(LAYOUT)/final.odb scripts/chain_description.tcl
	DEF=$(LAYOUT)/final.def OUT=$@ openroad -no_splash -exit scripts/chain_description.tcl > $(LOGS)/views_chains.log 2>&1 \
	  || { tail -20 $(LOGS)/views_chains.log; exit 1; }
	@tail -1 $(LOGS)/views_chains.log

$(VIEWS)/pin_order.csv: $(LAYOUT)/final.odb scripts/pin_order.tcl
	@mkdir -p $(VIEWS)
	DEF=$(LAYOUT)/final.def OUT=$@ tclsh scripts/pin_order.tcl

# the packaged database opened by laypnr, the one reader of its format, and written as DEF for the hand-off read
$(HANDOFF_READ)/database.def: $(HANDOFF)/vgw_slice.odb scripts/database_def.tcl
	@mkdir -p $(@D)
	DATABASE=$< DEF=$@ laypnr --no-guess -exit scripts/database_def.tcl > $(@D)/database_def.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/database_def.log; exit 1; }

# each packaged SDC in a timer session on the packaged netlist, written out again for the hand-off read: the signed-off
# one with sign-off's helper on the packaged parasitics, its resolved copy in a plain session. The tap cells have no
# timing view (ORD-2011). A session that fails leaves no output and goes on, and the read counts the mode as a miss.
HANDOFF_MODES = $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ)/$(mode).signed.sdc $(HANDOFF_READ)/$(mode).resolved.sdc)
LAYPNR_SESSION = PACKAGE=$(HANDOFF) THREADS=$(THREADS) \
  laypnr --no-guess --allow STA-1140,STA-1122,ORD-2011 -exit scripts/read_constraints.tcl

$(HANDOFF_READ)/%.signed.sdc: $(HANDOFF)/manifest.json scripts/read_constraints.tcl
	@mkdir -p $(@D)
	@COPY=signed SDC=$(HANDOFF)/$*.sdc OUT=$@ $(LAYPNR_SESSION) > $(@D)/$*.signed.log 2>&1 \
	  || { rm -f $@; tail -3 $(@D)/$*.signed.log; }

$(HANDOFF_READ)/%.resolved.sdc: $(HANDOFF)/manifest.json scripts/read_constraints.tcl
	@mkdir -p $(@D)
	@COPY=resolved SDC=$(HANDOFF)/vgw_slice_$*.resolved.sdc OUT=$@ $(LAYPNR_SESSION) > $(@D)/$*.resolved.log 2>&1 \
	  || { rm -f $@; tail -3 $(@D)/$*.resolved.log; }

# figures of a finished layout for the integration notes, from FIGURES_BUILD (the flow's build by default) into
# FIGURES. The floorplan, the final layout and each corner's timing are sessions of their own, and a last step
# joins them. The corners are timed in laypnr: openroad's timer keeps only the conditional arcs of the kit's clock
# gates under the mode's constants, so the registers behind them see the clock's falling edge alone. The scan inputs
# of the floorplan are open until the chains are stitched (STA-9701).
FIGURES_BUILD ?= $(FLOW_BUILD)
FIGURES ?= $(FIGURES_BUILD)/figures
FIGURES_SPEF ?= $(FIGURES_BUILD)/layout/final.spef
FIGURES_RUN = PART=$$part BUILD=$(FIGURES_BUILD) OUT=$(FIGURES) SDC=$(FLOW_SDC) SPEF=$(FIGURES_SPEF) THREADS=$(THREADS)
.PHONY: layout-figures

layout-figures: $(FIGURES_BUILD)/layout/final.odb scripts/layout_figures.tcl
	@mkdir -p $(FIGURES) && rm -f $(FIGURES)/*.dict $(FIGURES)/figures.*
	@for part in floorplan layout ss ff; do \
	  allow=$$([ $$part = floorplan ] && echo --allow STA-9701); \
	  $(FIGURES_RUN) laypnr --no-guess $$allow -exit scripts/layout_figures.tcl > $(FIGURES)/$$part.log 2>&1 \
	    || { tail -20 $(FIGURES)/$$part.log; exit 1; }; \
	done
	@part=report; $(FIGURES_RUN) tclsh scripts/layout_figures.tcl
