# oduxc: synthesis, layout and sign-off

include flow/config.mk

FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(BUILD)/synth
# Sequential libraries without the clock gates' conditions
# The kit's clock-gate cells pass the clock only "when" ENA or SE is 1, and
# the timer takes a constant 1 on either pin as no edge at all: the registers
# behind a gate whose enable is tied high, and in shift mode (scan_en at 1)
# every gated register, went untimed. On final-18, with sign-off's
# parasitics, the layout's timer read +18.6 ps of shift hold at FF where
# sign-off read -38.3 ps on 552 ends, and with these copies it reads the
# same -38.3 ps (run icg-1). Every layout step reads them.
SEQ_LIB_DIR := $(abspath $(FLOW_DIR)/lib)
export SEQ_LIB_DIR
SEQ_LIBS := $(foreach vt,R L SL,$(foreach corner,SS FF,$(FLOW_DIR)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.new
	! grep -q 'when : "(ENA)' $@.new
	mv $@.new $@

SETUP := flow/config.mk flow/settings.tcl flow/setup.tcl $(SDC_ALL) $(SEQ_LIBS)

include tools/tools.mk

.PHONY: synth floorplan place cts route clock-eco eco final picture congestion-map congestion-map-case clock-report clock-report-case clock-report-enable-case layout-figures layout-figures-case ir-sources scan-shift scan-shift-case xcheck xcheck-case gate-probe gate-probe-case signoff early equiv grade-classes check-floorplan mutant-proofs mutant-proofs-case ci-signoff ci-signoff-fast ci-flow ci clean-flow versions FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the inputs' sums and is rewritten only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F:.sum=) changed"; fi
endef

# Synthesis
$(FLOW_DIR)/synth.sum: $(RTL) $(MODELS) $(SDC_ALL) tools/synth.tcl flow/config.mk FORCE
	$(content_stamp)
$(SYNTH_DIR)/$(TOP).v: $(FLOW_DIR)/synth.sum
	$(run_synthesis)
synth: $(SYNTH_DIR)/$(TOP).v

# Floorplan, scan swap, taps, power grid and pins
$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/$(TOP).v $(SETUP) flow/floorplan.tcl flow/scan_domains.tcl flow/scan_swap.tcl flow/power_grid.tcl flow/pins.tcl FORCE
	$(content_stamp)
$(BUILD)/floorplan/$(TOP).odb: $(FLOW_DIR)/floorplan.sum
	$(call run_layout,floorplan,,$@)
floorplan: $(BUILD)/floorplan/$(TOP).odb

# Placement, clock gates and scan chains
$(FLOW_DIR)/place.sum: $(BUILD)/floorplan/$(TOP).odb $(SETUP) flow/place.tcl flow/clock_gates.tcl flow/scan_domains.tcl flow/scan_stitch.tcl FORCE
	$(content_stamp)
$(BUILD)/place/$(TOP).odb: $(FLOW_DIR)/place.sum
	$(call run_layout,place,$(BUILD)/floorplan/$(TOP).odb,$@)
place: $(BUILD)/place/$(TOP).odb

# Clock tree
$(FLOW_DIR)/cts.sum: $(BUILD)/place/$(TOP).odb $(SETUP) flow/clock.tcl flow/trunk_wires.tcl flow/scan_balance.tcl FORCE
	$(content_stamp)
$(BUILD)/cts/$(TOP).odb: $(FLOW_DIR)/cts.sum
	$(call run_layout,clock,$(BUILD)/place/$(TOP).odb,$@)
cts: $(BUILD)/cts/$(TOP).odb

# Routing
# Detailed routing starts only from a global route without overflow beyond
# the M2 reserve: the stage stops on an edge over by more than one track, or
# on more than ROUTE_RESERVE_EDGES edges over by one, and the table of every
# global routing call in its log must show no more, each with free tracks
# by the router's note (flow/settings.tcl, route_reserve_overflow_limit).
ROUTE_RESERVE_EDGES := 2
$(FLOW_DIR)/route.sum: $(BUILD)/cts/$(TOP).odb $(SETUP) flow/route.tcl FORCE
	$(content_stamp)
$(BUILD)/route/$(TOP).odb: $(FLOW_DIR)/route.sum
	$(call run_layout,route,$(BUILD)/cts/$(TOP).odb,$@)
	@awk '/^Total .*%/ { tables++; if ($$NF > $(ROUTE_RESERVE_EDGES)) over++; else if ($$NF != 0) within++ } \
	  /GRT-9010/ && !/all have free tracks/ { over++ } END { \
	  if (!tables) { print "route: no congestion table of the global router in the log"; exit 1 } \
	  if (over) { print "route: global routing overflowed in " over " of " tables " calls"; exit 1 } \
	  print "Route: " tables " global routing calls, " (within ? within " over on at most $(ROUTE_RESERVE_EDGES) edges with free tracks" : "none overflowing") }' \
	  $(BUILD)/route/route.log || { rm -f $@; exit 1; }
route: $(BUILD)/route/$(TOP).odb

# Balance pads of core_clk and cfg_clk set again on the routed clock, read
# on sign-off's extraction
$(FLOW_DIR)/clock_eco.sum: $(BUILD)/route/$(TOP).odb $(SETUP) flow/eco.tcl flow/extract.tcl flow/clock_branches.tcl flow/trunk_wires.tcl FORCE
	$(content_stamp)
$(BUILD)/clock_eco/$(TOP).odb: $(FLOW_DIR)/clock_eco.sum
	$(call run_eco,clock,slow,$(BUILD)/route/$(TOP).odb,$@)
	@cat $(BUILD)/clock_eco/clock_pads.rpt
clock-eco: $(BUILD)/clock_eco/$(TOP).odb

# Repair on the routed database: scan_clk's balance in shift mode, slew at
# the slow corner, hold at the fast one, then the last rounds in each mode
$(FLOW_DIR)/eco.sum: $(BUILD)/clock_eco/$(TOP).odb $(SETUP) flow/eco.tcl flow/extract.tcl flow/scan_balance.tcl FORCE
	$(content_stamp)
$(BUILD)/eco/$(TOP).odb: $(FLOW_DIR)/eco.sum
	$(call run_eco,scan,,$(BUILD)/clock_eco/$(TOP).odb,$(BUILD)/eco/scan.odb,$(SDC_SHIFT))
	$(call run_eco,slew,slow,$(BUILD)/eco/scan.odb,$(BUILD)/eco/slew.odb)
	$(call run_eco,hold,,$(BUILD)/eco/slew.odb,$(BUILD)/eco/hold.odb)
	$(call run_eco,route,,$(BUILD)/eco/hold.odb,$(BUILD)/eco/route.odb,$(SDC_SHIFT))
	$(call run_eco,close,,$(BUILD)/eco/route.odb,$@)
eco: $(BUILD)/eco/$(TOP).odb

# Fill, extraction, reports and views
$(FLOW_DIR)/final.sum: $(BUILD)/eco/$(TOP).odb $(SETUP) flow/final.tcl flow/extract.tcl flow/merge_gds.py FORCE
	$(content_stamp)
$(BUILD)/final/$(TOP).odb: $(FLOW_DIR)/final.sum
	$(call run_layout,final,$(BUILD)/eco/$(TOP).odb,$@)
	$(PYTHON) flow/merge_gds.py $(PLATFORM_DIR) $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
	EXTRACT_DEF=$(BUILD)/final/$(TOP).def EXTRACT_SPEF=$(BUILD)/final/$(TOP).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl > $(BUILD)/final/extract.log 2>&1 \
	  || { tail -20 $(BUILD)/final/extract.log; exit 1; }
final: $(BUILD)/final/$(TOP).odb $(BUILD)/final/views.sum $(BUILD)/final/timing.sum

# Setup and hold of both modes, one corner a session, on the parasitics of
# record (sign-off's reading of the wires, written with the database)
$(BUILD)/final/timing.sum: $(BUILD)/final/$(TOP).odb flow/final_timing.tcl $(TIMING_HOOK) $(SDC_ALL)
	@rm -f $@ $@.new
	@for mode in func shift; do for corner in slow fast; do \
	  LAYOUT_IN=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/final/$(TOP).spef CLOCK_TREE_BUILT=1 CORNER=$$corner MODE=$$mode \
	  TIMING_HOOK=$(TIMING_HOOK) REPORT_DIR=$(BUILD)/final NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=constraints/oduxc_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/final_timing.tcl \
	    > $(BUILD)/final/timing_$${mode}_$$corner.log 2>&1 || { tail -20 $(BUILD)/final/timing_$${mode}_$$corner.log; exit 1; }; \
	  grep '^Timing:' $(BUILD)/final/timing_$${mode}_$$corner.log >> $@.new || { echo "no timing figures in mode $$mode at $$corner"; exit 1; }; \
	done; done
	@mv $@.new $@; cat $@

# Timing views and constraints, one mode and corner per session
# The views are written from copies of the constraints without the ports'
# driving cell, which would count into every arc of the model.
$(BUILD)/final/views.sum: $(BUILD)/final/$(TOP).odb flow/views.tcl $(TIMING_HOOK) $(SDC_ALL)
	grep -v '^set_driving_cell' constraints/oduxc_common.sdc > $(BUILD)/final/view_common.sdc
	@for mode in func shift; do \
	  sed 's|constraints/oduxc_common.sdc|$(BUILD)/final/view_common.sdc|' constraints/oduxc_$$mode.sdc > $(BUILD)/final/view_$$mode.sdc; \
	  for corner in slow fast; do \
	  LAYOUT_IN=$(BUILD)/final/$(TOP).odb CLOCK_TREE_BUILT=1 CORNER=$$corner MODE=$$mode TIMING_HOOK=$(TIMING_HOOK) \
	  NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(BUILD)/final/view_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl \
	    > $(BUILD)/final/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(BUILD)/final/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	sha256sum $(BUILD)/final/$(TOP).*.lib $(BUILD)/final/$(TOP).*.sdc > $@

# Layout picture for the README, from the placed design by default
PICTURE_STAGE ?= place
PICTURE_PNG ?= doc/images/$(if $(filter fast,$(GRADE)),placement_fast,placement).png
picture: $(BUILD)/$(PICTURE_STAGE)/$(TOP).odb
	$(PYTHON) doc/images/placement.py $(PLATFORM_DIR) $(BUILD)/$(PICTURE_STAGE)/$(TOP).def $(PICTURE_PNG)

# Congestion map of a routed stage: the first global route's overflowing
# edges and the detailed router's violations over the macros. Set
# CONGESTION_TITLE to the run's name for a figure that goes into the documents.
# The case under tests/cases must make the map fail on its cut-short box.
CONGESTION_STAGE ?= route
CONGESTION_PNG ?= doc/images/congestion_$(CONGESTION_STAGE).png
CONGESTION_TITLE ?= $(TOP) $(CONGESTION_STAGE)
CONGESTION_MAP = $(PYTHON) doc/images/congestion.py $(PLATFORM_DIR) $(BUILD)/$(CONGESTION_STAGE)/$(TOP).def
congestion-map: $(BUILD)/$(CONGESTION_STAGE)/$(TOP).odb
	$(CONGESTION_MAP) $(BUILD)/$(CONGESTION_STAGE)/congestion_global.rpt $(BUILD)/$(CONGESTION_STAGE)/drc.rpt \
	  $(CONGESTION_PNG) "$(CONGESTION_TITLE)"
congestion-map-case: $(BUILD)/$(CONGESTION_STAGE)/$(TOP).odb
	$(CONGESTION_MAP) tests/cases/congestion_bbox_unparsed.rpt $(BUILD)/$(CONGESTION_STAGE)/drc.rpt \
	  $(BUILD)/$(CONGESTION_STAGE)/congestion_case.png > $(BUILD)/$(CONGESTION_STAGE)/congestion_case.txt 2>&1; \
	  test $$? -ne 0 && grep -q 'cannot parse the box' $(BUILD)/$(CONGESTION_STAGE)/congestion_case.txt && \
	  echo "congestion map refuses tests/cases/congestion_bbox_unparsed.rpt"

# Trunk report, insertion delay and skew in each mode and corner
# The cases under tests/cases must make the report fail on core_clk's
# insertion, and on a region whose enable flops have different D nets.
# A routed stage is read on sign-off's extraction, and from the clock ECO on
# the report carries its table of pads.
CLOCK_STAGE ?= cts
ROUTED_STAGES := route clock_eco final
CLOCK_REPORT = LAYOUT_IN=$(BUILD)/$(CLOCK_STAGE)/$(TOP).odb CLOCK_TREE_BUILT=1 NETLIST=$(SYNTH_DIR)/$(TOP).v TIMING_HOOK=$(TIMING_HOOK) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(if $(filter $(ROUTED_STAGES),$(CLOCK_STAGE)),SPEF=$(BUILD)/$(CLOCK_STAGE)/$(TOP).spef) \
	$(if $(filter clock_eco final,$(CLOCK_STAGE)),CLOCK_PADS=$(BUILD)/clock_eco/clock_pads.rpt) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/clock_report.tcl
$(BUILD)/route/$(TOP).spef $(BUILD)/clock_eco/$(TOP).spef: $(BUILD)/%/$(TOP).spef: $(BUILD)/%/$(TOP).odb flow/extract.tcl
	EXTRACT_DEF=$(BUILD)/$*/$(TOP).def EXTRACT_SPEF=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl > $(BUILD)/$*/extract.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/extract.log; exit 1; }
	mv $@.new $@
clock-report: $(BUILD)/$(CLOCK_STAGE)/$(TOP).odb $(if $(filter route clock_eco,$(CLOCK_STAGE)),$(BUILD)/$(CLOCK_STAGE)/$(TOP).spef)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CLOCK_TARGETS=scripts/clock_targets.tcl SDC=constraints/oduxc_$$mode.sdc CORNER=$$corner $(CLOCK_REPORT) \
	    > $(BUILD)/$(CLOCK_STAGE)/clock_report_$${mode}_$$corner.txt 2>&1 || status=1; \
	  grep -E '^(Clock report|  .* (meets|MISSES|within|OVER|kept|SHORT)|PASS|FAIL)' $(BUILD)/$(CLOCK_STAGE)/clock_report_$${mode}_$$corner.txt; \
	done; done; exit $$status
clock-report-case: $(BUILD)/$(CLOCK_STAGE)/$(TOP).odb
	CLOCK_TARGETS=tests/cases/clock_targets_100ps.tcl SDC=constraints/oduxc_func.sdc CORNER=slow $(CLOCK_REPORT) \
	  > $(BUILD)/$(CLOCK_STAGE)/clock_report_case.txt 2>&1; \
	  test $$? -ne 0 && grep '^FAIL core_clk insertion' $(BUILD)/$(CLOCK_STAGE)/clock_report_case.txt && \
	  echo "clock report refuses tests/cases/clock_targets_100ps.tcl"
clock-report-enable-case: $(BUILD)/$(CLOCK_STAGE)/$(TOP).odb
	CLOCK_CASE=tests/cases/clock_enable_second_flop.tcl CLOCK_TARGETS=scripts/clock_targets.tcl SDC=constraints/oduxc_func.sdc \
	  CORNER=slow $(CLOCK_REPORT) > $(BUILD)/$(CLOCK_STAGE)/clock_enable_case.txt 2>&1; \
	  test $$? -ne 0 && grep '^FAIL region g[0-9]* takes its enable from flops with different D nets' \
	    $(BUILD)/$(CLOCK_STAGE)/clock_enable_case.txt && \
	  echo "clock report refuses tests/cases/clock_enable_second_flop.tcl"

# Setup ends within CLASS_NEAR ps of failing, by class of the speed grade's
# plan, with each class's worst path in its parts (slow corner, func mode)
CLASS_STAGE ?= cts
CLASS_NEAR ?= 100
grade-classes: $(BUILD)/$(CLASS_STAGE)/$(TOP).odb
	LAYOUT_IN=$< NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) CORNER=slow NEAR_PS=$(CLASS_NEAR) PLATFORM_DIR=$(PLATFORM_DIR) TIMING_HOOK=$(TIMING_HOOK) \
	  $(if $(filter-out floorplan place,$(CLASS_STAGE)),CLOCK_TREE_BUILT=1) \
	  $(if $(filter route clock_eco eco final,$(CLASS_STAGE)),SPEF=$(BUILD)/$(CLASS_STAGE)/$(TOP).spef) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/grade_classes.tcl > $(BUILD)/$(CLASS_STAGE)/grade_classes.txt 2>&1 \
	  || { tail -20 $(BUILD)/$(CLASS_STAGE)/grade_classes.txt; exit 1; }
	@sed -n '/^Classes/,$$p' $(BUILD)/$(CLASS_STAGE)/grade_classes.txt

# Utilization and SLVT share of the final layout
# The case under tests/cases must make the figures fail on the SLVT share.
LAYOUT_FIGURES = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD)/final/$(TOP).def openroad -no_init -no_splash -exit scripts/layout_figures.tcl
layout-figures: $(BUILD)/final/$(TOP).odb
	TARGETS=scripts/layout_targets.tcl $(LAYOUT_FIGURES) > $(BUILD)/final/layout_figures.txt 2>&1; \
	  status=$$?; grep -E '^(Outline|PASS|FAIL)' $(BUILD)/final/layout_figures.txt; exit $$status
layout-figures-case: $(BUILD)/final/$(TOP).odb
	TARGETS=tests/cases/layout_targets_slvt_1pct.tcl $(LAYOUT_FIGURES) > $(BUILD)/final/layout_figures_case.txt 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL slvt_share' $(BUILD)/final/layout_figures_case.txt && \
	  echo "layout figures refuse tests/cases/layout_targets_slvt_1pct.tcl"

# Scan shift through every chain, and four-state reset check
# The cell models are read from the platform, with shells for the LVT and
# SLVT cells, which have none of their own. Each case under tests/cases must
# make its check fail: a chain that skips a flop, and a credit flop that no
# reset reaches.
GLS_DIR := $(BUILD)/gls
GATE_SIM = $(PYTHON) scripts/gate_sim.py --platform $(PLATFORM_DIR) $(MODELS:%=--macro %)
SCAN_STAGE ?= final
SCAN_CHAINS := $(BUILD)/place/scan_chains.txt
SCAN_DIR = $(GLS_DIR)/scan_$(SCAN_STAGE)
scan-shift: $(BUILD)/$(SCAN_STAGE)/$(TOP).v $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	$(GATE_SIM) files --design $< --bench tb/gate/oduxc_scan_tb.sv --out $(SCAN_DIR)/scan.f
	@$(GATE_SIM) chains --netlist $< --report $(SCAN_CHAINS) --out $(SCAN_DIR)/chains.args; trace=$$?; \
	  $(call run_gate_sim,$(SCAN_DIR)/scan.f,oduxc_scan_tb,$(SCAN_DIR)/scan.log,$$(cat $(SCAN_DIR)/chains.args)); sim=$$?; \
	  grep -E '^(PASS|FAIL) chain|^Scan shift|ERROR' $(SCAN_DIR)/scan.log; \
	  test $$trace -eq 0 && test $$sim -eq 0 && grep -q '^Scan shift PASS' $(SCAN_DIR)/scan.log
scan-shift-case: $(BUILD)/$(SCAN_STAGE)/$(TOP).v $(SCAN_CHAINS)
	@mkdir -p $(GLS_DIR)/scan_case
	$(GATE_SIM) case --netlist $< --case tests/cases/scan_bypass_flop.txt --out $(GLS_DIR)/scan_case/$(TOP).v
	$(GATE_SIM) files --design $(GLS_DIR)/scan_case/$(TOP).v --bench tb/gate/oduxc_scan_tb.sv --out $(GLS_DIR)/scan_case/scan.f
	@$(GATE_SIM) chains --netlist $(GLS_DIR)/scan_case/$(TOP).v --report $(SCAN_CHAINS) --out $(GLS_DIR)/scan_case/chains.args \
	  > $(GLS_DIR)/scan_case/chains.txt; \
	  $(call run_gate_sim,$(GLS_DIR)/scan_case/scan.f,oduxc_scan_tb,$(GLS_DIR)/scan_case/scan.log,$$(cat $(GLS_DIR)/scan_case/chains.args)); \
	  test $$? -ne 0 && grep '^FAIL chain 3:' $(GLS_DIR)/scan_case/scan.log && \
	  echo "scan shift refuses tests/cases/scan_bypass_flop.txt"

XCHECK_STAGE ?= final
XCHECK_DIR = $(GLS_DIR)/xcheck_$(XCHECK_STAGE)
xcheck: $(BUILD)/$(XCHECK_STAGE)/$(TOP).v $(RTL) $(MODELS)
	@mkdir -p $(GLS_DIR)/xcheck_rtl $(XCHECK_DIR)
	$(GATE_SIM) files --design $(RTL) --bench tb/gate/oduxc_xcheck_tb.sv --out $(GLS_DIR)/xcheck_rtl/xcheck.f
	$(GATE_SIM) files --design $< --bench tb/gate/oduxc_xcheck_tb.sv --out $(XCHECK_DIR)/xcheck.f
	@status=0; \
	  $(call run_gate_sim,$(GLS_DIR)/xcheck_rtl/xcheck.f,oduxc_xcheck_tb,$(GLS_DIR)/xcheck_rtl/xcheck.log,+source=rtl,CLIENT_COUNT=$(CLIENT_COUNT)) || status=1; \
	  $(call run_gate_sim,$(XCHECK_DIR)/xcheck.f,oduxc_xcheck_tb,$(XCHECK_DIR)/xcheck.log,+source=$(XCHECK_STAGE)) || status=1; \
	  for log in $(GLS_DIR)/xcheck_rtl/xcheck.log $(XCHECK_DIR)/xcheck.log; do \
	    sed -n '/^Four-state check of .*: outputs/,/Four-state check of .* \(PASS\|FAIL\)/p' $$log; \
	    grep -q '^Four-state check of .* PASS' $$log || status=1; \
	  done; exit $$status
xcheck-case: $(BUILD)/$(XCHECK_STAGE)/$(TOP).v
	@mkdir -p $(GLS_DIR)/xcheck_case
	$(GATE_SIM) case --netlist $< --case tests/cases/xcheck_credit_valid_loop.txt --out $(GLS_DIR)/xcheck_case/$(TOP).v
	$(GATE_SIM) files --design $(GLS_DIR)/xcheck_case/$(TOP).v --bench tb/gate/oduxc_xcheck_tb.sv --out $(GLS_DIR)/xcheck_case/xcheck.f
	@$(call run_gate_sim,$(GLS_DIR)/xcheck_case/xcheck.f,oduxc_xcheck_tb,$(GLS_DIR)/xcheck_case/xcheck.log,+source=case); \
	  test $$? -ne 0 && grep -E '^cli_cr_valid .* FAIL$$' $(GLS_DIR)/xcheck_case/xcheck.log && \
	  echo "four-state check refuses tests/cases/xcheck_credit_valid_loop.txt"

# Region clocks and FIFO capture registers on the RTL
# The probe wraps the slice testbench and watches clk_g1, clk_g2 and clk_g3
# through the runs that stop regions and assert resets (a run's seed after
# the colon, as in design.json). Each quiet, reset or run window that it can
# judge is counted, and a region with none of any kind fails. It also checks
# that the ingress FIFO's word_tag and the egress FIFO's fetched_label load
# only with a pop or a fetch, and fails where the runs show no load or no idle
# cycle of either. The case under tests/cases must make the probe fail on G3's
# quiet windows.
GATE_PROBE_RUNS := gating resets:3 reset_sweep:5 provisioning express
GATE_PROBE_BENCH := model/oduxc_model_pkg.sv tb/oduxc_tb.sv tb/gate/oduxc_gate_probe_tb.sv
GATE_PROBE_DIR := $(GLS_DIR)/gate_probe
GATE_PROBE_CASE_DIR := $(GLS_DIR)/gate_probe_case
# $(1) folder with probe.f, where the logs go
define gate_probe_runs
	status=0; \
	for run in $(GATE_PROBE_RUNS); do \
	  name=$${run%%:*}; plusargs="+test=$$name"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  start=$$(date +%s); \
	  $(call run_probe_sim,$(1)/probe.f,oduxc_gate_probe_tb,$(1)/$$name.log,$$plusargs,model tb) || status=1; \
	  echo "run $$name: $$(( $$(date +%s) - start )) s, $$(tail -1 $(1)/$$name.log)"; \
	done; \
	$(GATE_SIM) probe-summary --logs $(foreach run,$(GATE_PROBE_RUNS),$(1)/$(firstword $(subst :, ,$(run))).log) \
	  > $(1)/summary.txt || status=1
endef
gate-probe: $(RTL) $(MODELS) $(GATE_PROBE_BENCH)
	@mkdir -p $(GATE_PROBE_DIR)
	$(GATE_SIM) files --design $(RTL) --bench $(GATE_PROBE_BENCH) --out $(GATE_PROBE_DIR)/probe.f
	@$(call gate_probe_runs,$(GATE_PROBE_DIR)); \
	  cat $(GATE_PROBE_DIR)/summary.txt; exit $$status
gate-probe-case: $(RTL) $(MODELS) $(GATE_PROBE_BENCH)
	@mkdir -p $(GATE_PROBE_CASE_DIR)
	$(GATE_SIM) rtl-case --design $(RTL) --case tests/cases/gate_probe_g3_test_enable.txt --out $(GATE_PROBE_CASE_DIR)/rtl
	$(GATE_SIM) files --design $(addprefix $(GATE_PROBE_CASE_DIR)/rtl/,$(notdir $(RTL))) --bench $(GATE_PROBE_BENCH) \
	  --out $(GATE_PROBE_CASE_DIR)/probe.f
	@$(call gate_probe_runs,$(GATE_PROBE_CASE_DIR)); \
	  test $$status -ne 0 && grep -q '^Gate probe FAIL' $(GATE_PROBE_CASE_DIR)/summary.txt && \
	  grep -m 1 '^FAIL G3 quiet' $(GATE_PROBE_CASE_DIR)/*.log && \
	  echo "gate probe refuses tests/cases/gate_probe_g3_test_enable.txt"

# Checks on the placed design
early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

equiv: $(BUILD)/place/$(TOP).odb
	$(call run_equivalence,$(BUILD)/place/$(TOP).v,$(BUILD)/equiv)

# Proofs of the surviving mutants
# Each case under tests/cases/mutants states one survivor of the sign-off's
# draw. The equivalence checker proves it from a reset of all three domains,
# and where the whole design is undecided, on its module alone. The sign-off
# proves from a start of zeros, so a verdict here can differ from what its
# proof would give. Only "equivalent" counts. The caught case must come out
# "differs".
MUTANT_DIR := $(BUILD)/mutants
MUTANT_BUDGET ?= 900
MUTANT_JOBS ?= 2
MUTANT_NUMBERS := $(sort $(basename $(notdir $(wildcard tests/cases/mutants/*.txt))))
MUTANT_SOURCES := $(RTL) $(MODELS) scripts/mutant_copy.py tools/mutant_proof.sh
$(MUTANT_DIR)/%.verdict: tests/cases/mutants/%.txt $(MUTANT_SOURCES)
	@mkdir -p $(@D)
	@$(call run_mutant_proof,$<,$(MUTANT_DIR)/$*) > $(MUTANT_DIR)/$*.log 2>&1; tail -1 $(MUTANT_DIR)/$*.log > $@
mutant-proofs:
	@$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(MUTANT_NUMBERS:%=$(MUTANT_DIR)/%.verdict)
	@cat $(MUTANT_NUMBERS:%=$(MUTANT_DIR)/%.verdict) | sort -k2n; \
	  proved=$$(cat $(MUTANT_NUMBERS:%=$(MUTANT_DIR)/%.verdict) | grep -c '^mutant [0-9]*: equivalent'); \
	  echo "$$proved of $(words $(MUTANT_NUMBERS)) survivors proved equivalent"; \
	  test $$proved -eq $(words $(MUTANT_NUMBERS))
mutant-proofs-case: $(MUTANT_SOURCES)
	@mkdir -p $(MUTANT_DIR)
	@$(call run_mutant_proof,tests/cases/mutant_caught_103.txt,$(MUTANT_DIR)/case) > $(MUTANT_DIR)/case.log 2>&1; \
	  test $$? -eq 1 && tail -1 $(MUTANT_DIR)/case.log | grep ': differs' && \
	  echo "mutant proof refuses tests/cases/mutant_caught_103.txt"

# The case under tests/cases must make the check fail on routing_layers.
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(BUILD)/place/$(TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/place/$(TOP).odb
	SETTINGS=flow/settings.tcl $(CHECK_FLOORPLAN) > $(BUILD)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/place/check_floorplan.log; exit $$status
	SETTINGS=tests/cases/settings_top_layer_m8.tcl $(CHECK_FLOORPLAN) > $(BUILD)/place/check_floorplan_case.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL routing_layers' $(BUILD)/place/check_floorplan_case.log && \
	  echo "check_floorplan refuses tests/cases/settings_top_layer_m8.tcl"

ci-flow: place
	$(MAKE) early equiv check-floorplan

# Sign-off of the whole block from a clean build
# The sign-off command's verdict comes first. The project's own checks run
# after it, each even when an earlier one fails. As with the command, a miss
# that signoff/pending lists under the check's key leaves the status open.
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
# The hand-off folder is built between the clock report, which it carries,
# and the checks of its views.
OWN_CHECKS := clock-report handoff lef-check model-check read-in layout-figures scan-shift xcheck gate-probe
OWN_CASES := clock-report-case clock-report-enable-case lef-check-case model-check-case read-in-case layout-figures-case scan-shift-case xcheck-case gate-probe-case
# The release's sign-off run of each grade, as runs/signoff.csv names it,
# which the hand-off manifest carries
SIGNOFF_RUN ?= $(if $(filter fast,$(GRADE)),signoff-fast-3,signoff-17)
# Own checks of the fast grade are listed in signoff/pending under its name
PENDING_PREFIX := $(if $(filter fast,$(GRADE)),$(GRADE_NAME).)
signoff: final
	@status=0; \
	$(PYTHON) scripts/ir_sources.py $(BUILD)/final/$(TOP).def $(BUILD)/final/sources.toml > /dev/null && \
	  diff -q -I '^#' $(BUILD)/final/sources.toml signoff/oduxc.sources.toml || \
	  { echo "=== FAILED: signoff/oduxc.sources.toml differs from this layout's M7 straps: make ir-sources"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	for target in $(OWN_CHECKS); do \
	  key=$(PENDING_PREFIX)$$(echo $$target | tr - _); \
	  if $(MAKE) --no-print-directory $$target CLOCK_STAGE=final RUN=$(SIGNOFF_RUN); then echo "=== passed: make $$target"; \
	  elif grep -q "^$$key " signoff/pending; then echo "=== open: make $$target, listed in signoff/pending"; \
	  else echo "=== FAILED: make $$target"; status=1; fi; \
	done; \
	for target in $(OWN_CASES); do \
	  if $(MAKE) --no-print-directory $$target CLOCK_STAGE=final > /dev/null 2>&1; then echo "=== refused as it should: make $$target"; \
	  else echo "=== FAILED: make $$target, a check passed its bad case"; status=1; fi; \
	done; exit $$status

# IR drop sources where the chip's M8 straps cross the block's M7 straps
ir-sources: $(BUILD)/final/$(TOP).odb
	$(PYTHON) scripts/ir_sources.py $(BUILD)/final/$(TOP).def signoff/oduxc.sources.toml

ci-signoff:
	signoff run signoff/oduxc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The fast grade's configuration and design file
ci-signoff-fast:
	signoff run signoff/oduxc_fast.toml --only lock,design --out build/signoff/ci_fast

# Landing checks, each run even when an earlier one fails
CI_STEPS := ci-signoff ci-signoff-fast place early equiv check-floorplan
ci:
	@passed=0; failed=0; \
	for target in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== $$result: make $$target, $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/clock_eco $(BUILD)/eco $(BUILD)/final $(BUILD)/equiv

FORCE:

include handoff.mk
