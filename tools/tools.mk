# Tool names and their command lines

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Timer settings of the reporting sessions, which flow/setup.tcl sources
TIMING_HOOK := tools/timing_hook.tcl

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# synthesis: netlist, stages for the equivalence checker, reports
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	CLIENT_COUNT=$(CLIENT_COUNT) MACROS="$(MACROS)" MODEL_DIR=rtl RTL="$(RTL)" SDC=$(SDC_FUNC) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# layout step: $(1) script under flow/, $(2) database in, $(3) database out
define run_layout
	mkdir -p $(dir $(3))
	$(if $(2),LAYOUT_IN=$(2)) LAYOUT_OUT=$(3) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC_FUNC) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(dir $(3)) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/$(1).tcl \
	  > $(dir $(3))/$(1).log 2>&1 || { tail -40 $(dir $(3))/$(1).log; exit 1; }
	grep -E '^(Floorplan|Scan|Pins|Place|Clock gates|Timing):' $(dir $(3))/$(1).log || true
	! grep -E 'STA-036[0-9]|STA-047[0-9]' $(dir $(3))/$(1).log || { echo "constraints name objects that do not exist"; exit 1; }
endef

# equivalence of a netlist with the RTL
define run_equivalence
	TOP=$(TOP) RTL="$(RTL)" MACROS="$(MACROS)" MODEL_DIR=rtl PLATFORM_DIR=$(PLATFORM_DIR) \
	CLIENT_COUNT=$(CLIENT_COUNT) THREADS=$(THREADS) STAGES=$(SYNTH_DIR)/stages \
	sh tools/equivalence.sh $(1) $(2)
endef

# repair step on a routed database: $(1) step, $(2) corner, $(3) database in, $(4) database out
define run_eco
	mkdir -p $(dir $(4))
	ECO_STEP=$(1) $(if $(2),CORNER=$(2)) CLOCK_TREE_BUILT=1 LAYOUT_IN=$(3) LAYOUT_OUT=$(4) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(or $(5),$(SDC_FUNC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(dir $(4)) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/eco.tcl \
	  > $(dir $(4))/eco_$(1).log 2>&1 || { tail -40 $(dir $(4))/eco_$(1).log; exit 1; }
	grep -E '^(ECO|Timing):' $(dir $(4))/eco_$(1).log || true
endef

# four-state simulation of a bench with the kit's cell models, without their
# timing: $(1) file list, $(2) bench top, $(3) log, $(4) plusargs, $(5) macro
# definitions (NAME=VALUE)
define run_gate_sim
$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 $(foreach item,$(5),+define+$(item)) $(4) > $(3) 2>&1
endef

# four-state simulation of the RTL under a probe that instantiates the slice
# testbench: $(1) file list, $(2) top, $(3) log, $(4) plusargs, $(5) include
# folders
define run_probe_sim
$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(foreach folder,$(5),+incdir+$(folder)) --threads $(THREADS) --seed 1 $(4) > $(3) 2>&1
endef

# equivalence of one mutant with the RTL: $(1) case, $(2) work folder
define run_mutant_proof
	TOP=$(TOP) RTL="$(RTL)" MACROS="$(MACROS)" MODEL_DIR=rtl PLATFORM_DIR=$(PLATFORM_DIR) \
	CLIENT_COUNT=$(CLIENT_COUNT) THREADS=$(THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET) \
	sh tools/mutant_proof.sh $(1) $(2)
endef
