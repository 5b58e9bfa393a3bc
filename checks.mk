# ----------------------------------------------------------------------------
# checks.mk  Continuous-integration and sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff
PARASITICS     ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics

# ============================================================================
# Reference model
# ============================================================================

.PHONY: model-test eco1-model-test f1250-model-test
model_test = cd $(1) && $(PYTHON) -m pytest -q -p no:cacheprovider model && $(PYTHON) model/gen_cases.py --check

model-test:
	$(call model_test,.)

eco1-model-test: eco1-src
	$(call model_test,$(ECO1_SRC))

# The grade's model and vectors, with its patches applied
f1250-model-test: f1250-src
	$(call model_test,$(F1250_SRC))

# ============================================================================
# Function: lock, design, testbench, coverage and mutants on the RTL
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# ECO 1: the same checks on the patched copy of the sources
ECO1_CONFIG ?= signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-function f1250-function
eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco1_function

# F1250: the grade's sources, with the bench at its clk_smp period
f1250-function: f1250-src
	signoff run $(F1250_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/f1250_function

# ============================================================================
# Two copies in series on one ring
# ============================================================================

.PHONY: ring-pair
ring-pair:
	$(SIM_RUN) -f tb/ring_pair.f --top ring_pair_tb --seed 1

.PHONY: eco1-ring-pair f1250-ring-pair
eco1-ring-pair: eco1-src
	$(SIM_RUN) -f $(ECO1_SRC)/tb/ring_pair.f --top ring_pair_tb --seed 1

# The two-node bench drives clk_smp at 1.0 ns, which it takes from no
# argument: it runs on the grade's sources as locked, and on the copy whose
# bench runs at 800 ps
f1250-ring-pair: f1250-src f1250-bench-src
	$(SIM_RUN) -f $(F1250_SRC)/tb/ring_pair.f --top ring_pair_tb --seed 1
	$(SIM_RUN) -f $(F1250_BENCH)/tb/ring_pair.f --top ring_pair_tb --seed 1

# ============================================================================
# Clip clear cases on the patched copy
# ============================================================================

# One run a case. Every case runs, and the failed ones are named at the end.
ECO1_CLIP_CASES ?= several_clears ring_reset conv_reset read_bound write_on_start zero_write

.PHONY: eco1-clip-cases f1250-clip-cases
clip_cases = failed=; for name in $(ECO1_CLIP_CASES); do \
	  $(SIM_RUN) -f $(1)/tb/clip_cases.f --top clip_cases_tb --seed 1 +case=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "clip cases failed:$$failed"; exit 1; fi

eco1-clip-cases: eco1-src
	@$(call clip_cases,$(ECO1_SRC))

# The clip cases drive clk_smp at 1.0 ns, as the two-node bench does, and
# run at 800 ps on the copy
f1250-clip-cases: f1250-src f1250-bench-src
	@$(call clip_cases,$(F1250_SRC))
	@$(call clip_cases,$(F1250_BENCH))

# ============================================================================
# Early constraints check on the placed design of the CI flow
# ============================================================================

.PHONY: early
early: $(PNR)/ci/passed
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/ci/place.def --out $(SIGNOFF_OUT)/early

# Equivalence of the CI flow's last netlist with the RTL
.PHONY: equiv-ci
equiv-ci: $(PNR)/ci/passed
	$(MAKE) equiv-layout EQUIV_NETLIST=$(PNR)/ci/place.v

# ============================================================================
# Own checks
# ============================================================================

.PHONY: four-state scan-shift clock-report power-ratio slvt-share layout-check own-checks

# The checks judge release 1.0's layout unless these name another one. An
# empty OWN_LAYOUT leaves the layout as it stands instead of rebuilding it.
OWN_PNR        ?= $(PNR)
OWN_PARASITICS ?= $(PARASITICS)
OWN_SOURCES    ?= .
OWN_BUILD      ?= build
OWN_LAYOUT     ?= $(OWN_PNR)/final.def
OWN_FLOORPLAN  ?= $(PNR)/floorplan.def
OWN_FLOORPLAN_FLAGS ?=

four-state:
	FOUR_STATE_SOURCES=$(OWN_SOURCES) FOUR_STATE_BUILD=$(OWN_BUILD)/four_state scripts/four_state.sh

scan-shift: $(OWN_LAYOUT)
	$(PYTHON) scripts/scan_shift.py --netlist $(OWN_PNR)/final.v --build $(OWN_BUILD)/scan_shift \
	  $(foreach model,$(wildcard macros/*.sv),--model $(model))

# Insertion and skew are judged at SS; hop_clk's waveform at SS and FF
clock-report: $(OWN_LAYOUT)
	@mkdir -p $(OWN_PNR)/reports
	for corner in SS FF; do \
	  CLOCK_DEF=$(OWN_PNR)/final.def CLOCK_SPEF=$(OWN_PARASITICS)/$$corner.spef CLOCK_SDC=$(SDC_FUNC) \
	    CLOCK_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
	    | tee $(OWN_PNR)/reports/clock_$$corner.rpt || exit 1; \
	done

power-ratio: $(OWN_LAYOUT)
	POWER_NETLIST=$(OWN_PNR)/final.v POWER_DEF=$(OWN_PNR)/final.def POWER_SOURCES=$(OWN_SOURCES) \
	  POWER_BUILD=$(OWN_BUILD)/power POWER_SPEF_SS=$(OWN_PARASITICS)/SS.spef \
	  POWER_SPEF_TT=$(OWN_PARASITICS)/TT.spef scripts/power_ratio.sh

slvt-share: $(OWN_LAYOUT)
	$(PYTHON) scripts/slvt_share.py --def $(OWN_PNR)/final.def

# Outline, macros, taps, pins, chains and routing layers of the final layout
layout-check: $(OWN_LAYOUT)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(OWN_FLOORPLAN) \
	  --placed $(OWN_PNR)/final.def --routed $(OWN_PNR)/final.def $(OWN_FLOORPLAN_FLAGS)

own-checks: four-state scan-shift clock-report power-ratio slvt-share layout-check

# ============================================================================
# Own checks on their bad inputs
# ============================================================================

# Each check must fail on its case in tests/cases, and for the reason that
# the case plants. A pass, or a failure of another kind, stops the target.
FAULTS_DIR ?= build/faults
expect_fail = if $(1) > $(FAULTS_DIR)/$(2).log 2>&1; then \
                echo "$(2): passed on its bad input"; exit 1; \
              elif ! grep -Eq '$(3)' $(FAULTS_DIR)/$(2).log; then \
                echo "$(2): failed without '$(3)', see $(FAULTS_DIR)/$(2).log"; exit 1; \
              else echo "$(2): fails on its bad input, as it must"; fi

# The fixed-outline case reads release 1.0's floorplan, whose starting
# utilization (54.47%) lies above the bound that it sets. The skew case is a
# netlist without a layout, which sta reads without a technology.
.PHONY: own-faults
own-faults: $(PNR)/floorplan.def
	@mkdir -p $(FAULTS_DIR)
	@$(call expect_fail,$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/floorplan_bad.def,floorplan,FAIL: pins missing)
	@$(call expect_fail,$(PYTHON) scripts/slvt_share.py --def tests/cases/bad_slvt.def,slvt,slvt_share_pct .* FAIL)
	@$(call expect_fail,FOUR_STATE_BUILD=$(FAULTS_DIR)/four_state FOUR_STATE_SEEDS=1 \
	  FOUR_STATE_NETLIST=tests/cases/bad_four_state.v scripts/four_state.sh,four_state,four_state_unknown [1-9])
	@$(call expect_fail,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/bad_scan_chain.v \
	  --build $(FAULTS_DIR)/scan_chain,scan_chain,chain 5 is cut)
	@$(call expect_fail,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/bad_scan_enable.v \
	  --build $(FAULTS_DIR)/scan_enable,scan_enable,broken 1 )
	@$(call expect_fail,$(PYTHON) scripts/compare_lef.py tests/cases/abstract_ref.lef \
	  tests/cases/abstract_bad_pin.lef,compare_lef,pin chz_valid differs)
	@$(call expect_fail,$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR)/floorplan.def --outline-fixed --max-util 54.2,outline_fixed,above the 54.2%)
	@$(call expect_fail,CLOCK_NETLIST=tests/cases/bad_skew.v CLOCK_SPEF=tests/cases/bad_skew.spef \
	  CLOCK_SDC=tests/cases/bad_skew.sdc CLOCK_TOP=bad_skew sta -no_init -no_splash -exit \
	  scripts/clock_report.tcl,clock_skew,clock_skew_ps clk_smp .* FAIL .*r_b/CLK -> r_c/CLK)
	@$(call expect_fail,$(PYTHON) scripts/drc_windows.py --def $(PNR)/floorplan.def \
	  --windows tests/cases/drc_windows_uncovered.json runs/r27_drc_draws_eco2.json,drc_windows,unchecked listed column 7 row 0)

# ============================================================================
# CI and sign-off
# ============================================================================

# CI: model, function on the RTL, the flow through global placement with its
# floorplan check, equivalence of that netlist, the early constraints run, and
# the own testbenches and checks that need no layout. The function checks and
# the flow are independent, so CI runs them side by side (make -j).
.PHONY: ci
ci: model-test function ci-flow equiv-ci early four-state ring-pair own-faults handoff-faults \
    eco1-model-test eco1-function eco1-ring-pair eco1-clip-cases \
    f1250-model-test f1250-function f1250-four-state f1250-ring-pair f1250-clip-cases \
    eco2-model-test eco2-function f1250-eco2-function eco2-four-state eco2-ring-pair eco2-clip-cases \
    eco2-convergence eco2-before eco2-fit-wrap-bad

# Sign-off of release 1.3.2, whose layouts are release 1.3's: releases 1.0
# and 1.1 and the F1250 grade from a clean checkout to their routed
# databases, ECO 2 on 1.1's and on the grade's, the sign-off command at the
# release bars on both ECO 2 layouts, the own checks on their layouts and
# parasitics, then their hand-off folders, their checks and the comparison
# of their abstracts with 1.1's. A release compares its figures with
# runs/signoff.csv, which a run of its own writes (--record). signoff-1.2 signs off releases 1.0, 1.1 and the grade as
# release 1.2 did.
SIGNOFF_FLAGS ?= --release
ECO1_OUT      ?= $(SIGNOFF_OUT)/$(DESIGN)_eco1

# A whole run takes about 30 GB, so runs take turns on a lock while the ECO
# layout and the checks go on beside them (make -j2 signoff)
SIGNOFF_RUN = mkdir -p $(SIGNOFF_OUT) && flock $(SIGNOFF_OUT)/.lock signoff run

.PHONY: signoff signoff-1.2 signoff-1.0 signoff-eco1 own-checks-eco1 handoff-checked
signoff: signoff-eco2 signoff-f1250-eco2
	$(MAKE) -j4 own-checks-eco2 own-checks-f1250-eco2 handoff-checked
	$(MAKE) handoff-f1250-checked

signoff-1.2: signoff-1.0 signoff-eco1 signoff-f1250
	$(MAKE) -j4 own-checks-eco1 own-checks-f1250

signoff-1.0: final
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)

# The ECO reads 1.0's routed database, so 1.0 is built first
signoff-eco1: final
	$(MAKE) eco1-layout picture
	$(SIGNOFF_RUN) $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_OUT)

own-checks-eco1:
	$(MAKE) own-checks OWN_PNR=$(ECO1)/pnr OWN_PARASITICS=$(ECO1_OUT)/parasitics \
	  OWN_SOURCES=$(ECO1_SRC) OWN_BUILD=$(ECO1) OWN_LAYOUT=

handoff-checked:
	$(MAKE) handoff
	$(MAKE) check-handoff
	$(MAKE) compare-lef

# The abstract of 1.3 against 1.1's, whose ports, pins and outline are frozen
HANDOFF_1_1 ?= build/handoff_1.1

# The hand-off include comes after this file, so its folder is named in the
# recipe, where make expands it late
.PHONY: compare-lef
compare-lef:
	$(MAKE) $(HANDOFF)/$(DESIGN).lef
	$(MAKE) $(HANDOFF_1_1)/$(DESIGN).lef HANDOFF=$(HANDOFF_1_1) HANDOFF_PNR=$(ECO1)/pnr \
	  HANDOFF_LAYOUT='final eco1-layout'
	$(PYTHON) scripts/compare_lef.py $(HANDOFF_1_1)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef

# ============================================================================
# Speed grade F1250
# ============================================================================

F1250_OUT     ?= $(SIGNOFF_OUT)/$(DESIGN)_f1250
HANDOFF_F1250 ?= build/handoff_f1250
F1250_HANDOFF_VARS = HANDOFF=$(HANDOFF_F1250) HANDOFF_PNR=$(f1250-eco2_PNR) \
                     HANDOFF_LAYOUT='f1250-layout f1250-eco2-layout' \
                     SDC_FUNC=$(F1250_SDC_FUNC) SDC_SHIFT=$(F1250_SDC_SHIFT) \
                     HANDOFF_NOTE=doc/handoff_note_f1250.rst HANDOFF_SMP_PERIOD=800

.PHONY: signoff-f1250 own-checks-f1250 handoff-f1250-checked
signoff-f1250:
	$(MAKE) f1250-layout
	$(MAKE) f1250-picture
	$(SIGNOFF_RUN) $(F1250_CONFIG) $(SIGNOFF_FLAGS) --out $(F1250_OUT)

# The clock report reads the grade's constraints, the power ratio runs the
# bench at its period, and the floorplan check holds the starting
# utilization in 1.1's outline under the maximum
own-checks-f1250:
	$(MAKE) own-checks OWN_PNR=$(F1250_PNR) OWN_PARASITICS=$(F1250_OUT)/parasitics \
	  OWN_SOURCES=$(F1250_SRC) OWN_BUILD=$(F1250) OWN_LAYOUT= OWN_FLOORPLAN=$(F1250_PNR)/floorplan.def \
	  OWN_FLOORPLAN_FLAGS=--outline-fixed \
	  SDC_FUNC=$(F1250_SDC_FUNC) POWER_PERIOD_NS=0.8 POWER_SDC=$(F1250_SDC_FUNC)
	$(MAKE) f1250-four-state f1250-ring-pair f1250-clip-cases

# The four-state run at the grade's period, on the copy whose bench runs at
# 800 ps
.PHONY: f1250-four-state
f1250-four-state: f1250-bench-src
	FOUR_STATE_SOURCES=$(F1250_BENCH) FOUR_STATE_BUILD=$(F1250)/four_state_800 scripts/four_state.sh

# The grade's abstract against that of release 1.3 at 1.0 GHz, whose outline,
# pins and order it keeps. It runs after that hand-off, which builds the
# abstract.
handoff-f1250-checked:
	$(MAKE) $(F1250_HANDOFF_VARS) handoff
	$(MAKE) $(F1250_HANDOFF_VARS) check-handoff
	$(MAKE) $(HANDOFF)/$(DESIGN).lef
	$(PYTHON) scripts/compare_lef.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF_F1250)/$(DESIGN).lef

# ============================================================================
# ECO 2 on release 1.1 and on the F1250 grade (release 1.3)
# ============================================================================

ECO2_CONFIG       ?= signoff/$(DESIGN)_eco2.toml
F1250_ECO2_CONFIG ?= signoff/$(DESIGN)_f1250_eco2.toml
ECO2_OUT          ?= $(SIGNOFF_OUT)/$(DESIGN)_eco2
F1250_ECO2_OUT    ?= $(SIGNOFF_OUT)/$(DESIGN)_f1250_eco2

.PHONY: eco2-model-test eco2-function f1250-eco2-function eco2-four-state eco2-ring-pair eco2-clip-cases
# The testbench's solve timing constants must be those that the model gives
eco2-model-test: eco2-src
	$(call model_test,$(ECO2_SRC))
	$(PYTHON) scripts/gen_solve_timing.py --check

eco2-function: eco2-src
	signoff run $(ECO2_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco2_function

# The grade's bench runs at its clk_smp period
f1250-eco2-function: eco2-src
	signoff run $(F1250_ECO2_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/f1250_eco2_function

# The four-state, two-node ring and clip clear case benches at 1.0 ns on the
# patched copy, and at 800 ps on the copy with the grade's bench patches
eco2-four-state: eco2-src f1250-eco2-bench-src
	FOUR_STATE_SOURCES=$(ECO2_SRC) FOUR_STATE_BUILD=$(ECO2)/four_state scripts/four_state.sh
	FOUR_STATE_SOURCES=$(F1250_ECO2_BENCH) FOUR_STATE_BUILD=$(F1250_ECO2)/four_state_800 scripts/four_state.sh

eco2-ring-pair: eco2-src f1250-eco2-bench-src
	$(SIM_RUN) -f $(ECO2_SRC)/tb/ring_pair.f --top ring_pair_tb --seed 1
	$(SIM_RUN) -f $(F1250_ECO2_BENCH)/tb/ring_pair.f --top ring_pair_tb --seed 1

eco2-clip-cases: eco2-src f1250-eco2-bench-src
	@$(call clip_cases,$(ECO2_SRC))
	@$(call clip_cases,$(F1250_ECO2_BENCH))

# Sign-off of release 1.3.2. Each ECO reads the routed database that it starts
# from, which its own rules build first (1.0, then ECO 1; the grade).
.PHONY: signoff-eco2 signoff-f1250-eco2 own-checks-eco2 own-checks-f1250-eco2
signoff-eco2: final
	$(MAKE) eco1-layout
	$(MAKE) eco2-layout eco2-picture
	$(SIGNOFF_RUN) $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_OUT)

signoff-f1250-eco2:
	$(MAKE) f1250-layout
	$(MAKE) f1250-eco2-layout f1250-eco2-picture
	$(SIGNOFF_RUN) $(F1250_ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(F1250_ECO2_OUT)

own-checks-eco2:
	$(MAKE) own-checks OWN_PNR=$(eco2_PNR) OWN_PARASITICS=$(ECO2_OUT)/parasitics \
	  OWN_SOURCES=$(ECO2_SRC) OWN_BUILD=$(ECO2) OWN_LAYOUT=

own-checks-f1250-eco2:
	$(MAKE) own-checks OWN_PNR=$(f1250-eco2_PNR) OWN_PARASITICS=$(F1250_ECO2_OUT)/parasitics \
	  OWN_SOURCES=$(ECO2_SRC) OWN_BUILD=$(F1250_ECO2) OWN_LAYOUT= OWN_FLOORPLAN=$(F1250_PNR)/floorplan.def \
	  OWN_FLOORPLAN_FLAGS=--outline-fixed \
	  SDC_FUNC=$(F1250_SDC_FUNC) POWER_PERIOD_NS=0.8 POWER_SDC=$(F1250_SDC_FUNC)
	$(MAKE) eco2-four-state eco2-ring-pair eco2-clip-cases
