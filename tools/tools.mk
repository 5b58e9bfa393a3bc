# ----------------------------------------------------------------------------
# tools.mk  Tool commands, synthesis and equivalence rules
# ----------------------------------------------------------------------------

# ============================================================================
# Locations
# ============================================================================

TOOLS_DIR     ?= tools
BUILD_DIR     ?= build
SYN_DIR       ?= $(BUILD_DIR)/syn
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR   ?= /opt/signoff
TOOL_THREADS  ?= 4

DESIGN_TOP    ?= alkalurops_cal
RTL_FILES     ?= rtl/cal_pkg.sv $(filter-out rtl/cal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC     ?= constraints/alkalurops_cal.func.sdc

# ============================================================================
# Tool commands
# ============================================================================

# Synthesis: tools/synth.tcl with the settings below
SYNTH_RUN = SYNTH_OUT='$(SYN_DIR)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_RTL='$(RTL_FILES)' \
            SYNTH_LIBS='$(SYNTH_LIB_FILES)' SYNTH_LEFS='$(SYNTH_LEF_FILES)' \
            SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_THREADS='$(TOOL_THREADS)' \
            gatesyn $(TOOLS_DIR)/synth.tcl

# Place and route: $(PNR_RUN) SCRIPT.tcl runs the script and exits
PNR_RUN   = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit

# Simulation: $(SIM_RUN) -f FILES.f --top TOP [options]
SIM_RUN   = poppy sim --threads $(TOOL_THREADS)

# Netlists run without timing checks, and activity is recorded for a window
SIM_NETLIST_FLAGS = -nospecify
SIM_ACTIVITY      = --activity {file} --activity-scope {scope} --activity-from {from_ps}

# A netlist can start from random two-state values instead of X. The
# division phase stays X until its reset synchronizer releases, so an X start
# fails the testbench where the silicon would not.
SIM_RANDOM_START  = --two-state=random:{seed} --two-state-module {module}
export SIM_RUN SIM_NETLIST_FLAGS SIM_ACTIVITY SIM_RANDOM_START

# Equivalence: $(EQUIV_RUN) JOB.yaml, from the folder that holds the inputs
EQUIV_RUN = eqcheck --config

# ============================================================================
# Libraries
# ============================================================================

# Synthesis maps to LVT at SS. The memories' views come last, because the
# first file sets the units.
MACRO_MASTERS    ?= fakeram7_128x64 fakeram7_256x32 fakeram7_64x28
SYNTH_CELL_LIBS   = $(foreach group,AO INVBUF OA SIMPLE, \
                      $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz)))) \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_LIB_FILES   = $(SYNTH_CELL_LIBS) $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
SYNTH_LEF_FILES   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NETLIST = $(SYN_DIR)/$(DESIGN_TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis runs again when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

.PHONY: FORCE
FORCE:

$(SYN_DIR)/synth.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(SYNTH_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYN_DIR)/synth.sum
	@mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	$(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYN_DIR)/synth.log || true

$(SYN_DIR)/stages $(SYN_DIR)/area.rpt $(SYN_DIR)/reference.v: $(SYNTH_NETLIST)

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
EQUIV_HOME     = $(realpath $(dir $(abspath $(SYN_DIR))))
EQUIV_SYN      = $(notdir $(SYN_DIR))
EQUIV_CLOCKS  ?= clk_smp ring_clk tst_clk
EQUIV_BUDGET  ?= 3600
EQUIV_LIB_FILES = $(SYNTH_LIB_FILES)

comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call equiv_job,FOLDER,NETLIST,REFERENCE,CONSTANTS,STAGES), paths from
# the folder that the checker runs in.
# Several clocks need control_rule off, so glitches and crossings are left
# to the crossing check.
define equiv_job
input_paths:
  - ['$(3)', '$(3).boxes']
  - ['$(2)', '$(3).boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(call quoted,$(EQUIV_LIB_FILES))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call quoted,$(EQUIV_CLOCKS))]
control_rule: off
constants: {$(4)}
hints: ['$(5)']
threads: $(TOOL_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(1)/equiv.json'
log_file: '$(1)/equiv.log'
endef

# Synthesized netlist against the RTL
.PHONY: equiv
equiv: $(SYN_DIR)/equiv.done

$(SYN_DIR)/equiv.done: $(SYNTH_NETLIST)
	$(file >$(SYN_DIR)/equiv.yaml,$(call equiv_job,$(EQUIV_SYN),$(EQUIV_SYN)/$(DESIGN_TOP).v,$(EQUIV_SYN)/reference.v,,$(EQUIV_SYN)/stages))
	cd $(EQUIV_HOME) && /usr/bin/time -f "equivalence wall %e s" \
	  $(EQUIV_RUN) $(EQUIV_SYN)/equiv.yaml > $(EQUIV_SYN)/equiv.out 2>&1 \
	  || (tail -5 $(EQUIV_SYN)/equiv.out; exit 1)
	@grep -h "Verdict\|equivalence wall" $(SYN_DIR)/equiv.out
	touch $@

# A layout netlist with scan against the RTL: make equiv-layout
# EQUIV_NETLIST=FILE. Scan outputs leave both designs and scan_en is held
# low, so the check covers functional mode. It runs in the synthesis folder,
# whose stages guide it.
EQUIV_NETLIST  ?= $(BUILD_DIR)/pnr/$(DESIGN_TOP).v
EQUIV_LAYOUT    = $(SYN_DIR)/layout
EQUIV_LAYOUT_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE, \
                      $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
                      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

.PHONY: equiv-layout
equiv-layout: EQUIV_LIB_FILES = $(EQUIV_LAYOUT_LIBS)
equiv-layout: $(SYNTH_NETLIST)
	$(shell mkdir -p $(EQUIV_LAYOUT))$(file >$(EQUIV_LAYOUT)/equiv.yaml,$(call equiv_job,layout,layout/netlist.v,layout/reference.v,scan_en: 0,stages))
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LAYOUT_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_LAYOUT)/reference.v $(RTL_FILES) > $(EQUIV_LAYOUT)/reference.log 2>&1
	perl -0pe 's/(module\s+$(DESIGN_TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_LAYOUT)/netlist.v
	cd $(realpath $(SYN_DIR)) && /usr/bin/time -f "equivalence wall %e s" \
	  $(EQUIV_RUN) layout/equiv.yaml > layout/equiv.out 2>&1 \
	  || (tail -5 layout/equiv.out; exit 1)
	@grep -h "Verdict\|equivalence wall" $(EQUIV_LAYOUT)/equiv.out
