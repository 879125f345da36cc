# Hand-off views for the chip, and the checks on them

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
# The layout run in build/final, as runs/ names it: make handoff RUN=final-8
RUN ?=
VIEW_FILES := $(TOP).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP).$(mode)_$(corner).lib))

.PHONY: handoff views lef-check lef-check-case model-check model-check-case read-in read-in-case integration-figures

# Hand-off folder
# The kit's extraction rules hold one model, so one SPEF serves the slow and
# the fast corner. Rules with a model per corner stop the step, since each
# corner would then need its own extraction.
handoff: final
	@test -n "$(RUN)" || { echo "handoff: name the layout run in build/final, as in make handoff RUN=final-8"; exit 1; }
	@test "$$(grep -c '^DensityModel' $(PLATFORM_DIR)/rcx_patterns.rules)" = 1 || \
	  { echo "handoff: the extraction rules hold more than one model; write a SPEF for each corner"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).lef $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef $(HANDOFF_DIR)/
	for mode in $(HANDOFF_MODES); do \
	  cp $(BUILD)/final/$(TOP).$$mode.sdc $(HANDOFF_DIR)/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/final/$(TOP).$${mode}_$$corner.lib $(BUILD)/final/$(TOP).$${mode}_$$corner.sdc $(HANDOFF_DIR)/; \
	  done; \
	done
	for report in $(BUILD)/final/trunk_report*.txt $(BUILD)/final/clock_report_*_*.txt; do \
	  if [ "$$report" -nt $(BUILD)/final/$(TOP).odb ]; then cp "$$report" $(HANDOFF_DIR)/; \
	  elif [ -f "$$report" ]; then echo "handoff: $$report is older than the layout and stays out"; fi; \
	done
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(TOP) "$$(git describe --always --dirty 2>/dev/null || echo unknown)" $(RUN)
	@ls $(HANDOFF_DIR) | grep -q -E '^(trunk_report.*|clock_report_.*)\.txt$$' || \
	  { echo "handoff: no trunk report in $(BUILD)/final, so the folder is incomplete; make clock-report CLOCK_STAGE=final writes it"; exit 1; }

# Commit-ready copies of the abstract and the timing models
views: final
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(BUILD)/final/,$(VIEW_FILES)) $(VIEWS_DIR)/

# Pins, obstructions and supply pins of the abstract
# The case under tests/cases must make the check fail on pin_layers.
LEF_CHECK = SETTINGS=flow/settings.tcl SOURCES=signoff/oduxc.sources.toml PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -no_init -no_splash -exit scripts/lef_check.tcl
lef-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@LEF=$(HANDOFF_DIR)/$(TOP).lef $(LEF_CHECK) > $(HANDOFF_CHECKS)/lef_check.txt 2>&1; \
	  status=$$?; grep -E '^(LEF check|  |PASS|FAIL)' $(HANDOFF_CHECKS)/lef_check.txt; exit $$status
lef-check-case:
	@mkdir -p $(HANDOFF_CHECKS)
	sed -f tests/cases/lef_core_clk_on_m3.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CHECKS)/case.lef
	@! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CHECKS)/case.lef || { echo "the case changed nothing"; exit 1; }
	@LEF=$(HANDOFF_CHECKS)/case.lef $(LEF_CHECK) > $(HANDOFF_CHECKS)/lef_check_case.txt 2>&1; \
	  test $$? -ne 0 && grep '^FAIL pin_layers .*core_clk on M3' $(HANDOFF_CHECKS)/lef_check_case.txt && \
	  echo "LEF check refuses tests/cases/lef_core_clk_on_m3.sed"

# Each timing model against flat timing of the routed block on extracted
# wires, in its mode and corner. Each case under tests/cases must make the
# check fail on the arc that it changes.
MODEL_CHECK = LAYOUT_IN=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/final/$(TOP).spef CLOCK_TREE_BUILT=1 TIMING_HOOK=$(TIMING_HOOK) \
	NETLIST=$(SYNTH_DIR)/$(TOP).v PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/model_check.tcl
model-check:
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/model_check_$${mode}_$$corner.txt; \
	  MODE=$$mode CORNER=$$corner SDC=$(BUILD)/final/view_$$mode.sdc MODEL=$(HANDOFF_DIR)/$(TOP).$${mode}_$$corner.lib \
	  BOUNDARY_SDC=$(HANDOFF_DIR)/$(TOP).$${mode}_$$corner.sdc REPORT=$(HANDOFF_CHECKS)/model_arcs_$${mode}_$$corner.txt \
	    $(MODEL_CHECK) > $$log 2>&1 || status=1; \
	  grep -E '^(  [0-9]+ arcs compared|  [a-z_]+ late insertion in the model|PASS|FAIL)' $$log || { echo "model check of $$mode at $$corner ended without a verdict"; status=1; }; \
	done; done; exit $$status
model-check-case:
	@mkdir -p $(HANDOFF_CHECKS)
	tclsh tests/cases/model_exp_valid_setup_20ps.tcl $(HANDOFF_DIR)/$(TOP).func_slow.lib $(HANDOFF_CHECKS)/case_setup.lib
	@MODE=func CORNER=slow SDC=$(BUILD)/final/view_func.sdc MODEL=$(HANDOFF_CHECKS)/case_setup.lib \
	  BOUNDARY_SDC=$(HANDOFF_DIR)/$(TOP).func_slow.sdc $(MODEL_CHECK) > $(HANDOFF_CHECKS)/model_check_case.txt 2>&1; \
	  test $$? -ne 0 && grep '^FAIL exp_valid setup rise core_clk rise' $(HANDOFF_CHECKS)/model_check_case.txt && \
	  echo "model check refuses tests/cases/model_exp_valid_setup_20ps.tcl"
	tclsh tests/cases/model_core_clk_insertion_16ps.tcl $(HANDOFF_DIR)/$(TOP).func_slow.lib $(HANDOFF_CHECKS)/case_insertion.lib
	@MODE=func CORNER=slow SDC=$(BUILD)/final/view_func.sdc MODEL=$(HANDOFF_CHECKS)/case_insertion.lib \
	  BOUNDARY_SDC=$(HANDOFF_DIR)/$(TOP).func_slow.sdc $(MODEL_CHECK) > $(HANDOFF_CHECKS)/model_check_case_insertion.txt 2>&1; \
	  test $$? -ne 0 && grep "^FAIL core_clk late insertion in the model is .* not the latest sink behind the pin" \
	    $(HANDOFF_CHECKS)/model_check_case_insertion.txt && \
	  echo "model check refuses tests/cases/model_core_clk_insertion_16ps.tcl"

# The top level's first steps with build/handoff alone, in every mode and
# corner. The case under tests/cases must make the read-in fail on the
# output that it leaves untimed.
READ_IN = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/read_in.tcl
read-in:
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/read_in_$${mode}_$$corner.txt; \
	  HANDOFF_DIR=$(HANDOFF_DIR) MODE=$$mode CORNER=$$corner WORK_DIR=$(HANDOFF_CHECKS)/top_$${mode}_$$corner \
	    $(READ_IN) > $$log 2>&1 || status=1; \
	  grep -E '^(Read-in of|  |PASS|FAIL)' $$log; \
	  grep -q -E '^(PASS|FAIL) read-in' $$log || { echo "read-in of $$mode at $$corner ended without a verdict"; status=1; }; \
	done; done; exit $$status
read-in-case:
	@rm -rf $(HANDOFF_CHECKS)/case_handoff; mkdir -p $(HANDOFF_CHECKS)/case_handoff
	cp $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).func_slow.sdc $(HANDOFF_CHECKS)/case_handoff/
	tclsh tests/cases/model_cfg_phase_untimed.tcl $(HANDOFF_DIR)/$(TOP).func_slow.lib $(HANDOFF_CHECKS)/case_handoff/$(TOP).func_slow.lib
	@HANDOFF_DIR=$(HANDOFF_CHECKS)/case_handoff MODE=func CORNER=slow WORK_DIR=$(HANDOFF_CHECKS)/top_case \
	  $(READ_IN) > $(HANDOFF_CHECKS)/read_in_case.txt 2>&1; \
	  test $$? -ne 0 && grep '^FAIL output cfg_phase is not timed' $(HANDOFF_CHECKS)/read_in_case.txt && \
	  echo "read-in refuses tests/cases/model_cfg_phase_untimed.tcl"

# Figures of the integration notes, one corner a session
INTEGRATION_FIGURES = LAYOUT_IN=$(BUILD)/final/$(TOP).odb SPEF=$(BUILD)/final/$(TOP).spef CLOCK_TREE_BUILT=1 TIMING_HOOK=$(TIMING_HOOK) \
	NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=constraints/oduxc_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit scripts/integration_figures.tcl
integration-figures: final
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/integration_figures_$$corner.txt; \
	  CORNER=$$corner $(INTEGRATION_FIGURES) > $$log 2>&1 || status=1; \
	  grep -E '^(Integration figures|Express|cfg_phase|Reset path|FAIL)' $$log; \
	  test $$(grep -c '^Reset path' $$log) = 3 || { echo "integration figures at $$corner are incomplete"; status=1; }; \
	done; exit $$status
