# ----------------------------------------------------------------------------
# checks.mk  Continuous-integration and sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff
PARASITICS     ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics

# ============================================================================
# Reference model
# ============================================================================

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	$(PYTHON) model/gen_cases.py --check

# ============================================================================
# Function: lock, design, testbench, coverage and mutants on the RTL
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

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

.PHONY: four-state scan-shift clock-report power-ratio slvt-share check-views own-checks

four-state:
	scripts/four_state.sh

scan-shift: $(PNR)/final.def
	$(PYTHON) scripts/scan_shift.py --netlist $(PNR)/final.v --build build/scan_shift \
	  $(foreach model,$(wildcard macros/*.sv),--model $(model))

clock-report: $(PNR)/final.def
	CLOCK_DEF=$(PNR)/final.def CLOCK_SPEF=$(PARASITICS)/SS.spef CLOCK_SDC=$(SDC_FUNC) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl

power-ratio: $(PNR)/final.def
	POWER_NETLIST=$(PNR)/final.v POWER_DEF=$(PNR)/final.def \
	  POWER_SPEF_SS=$(PARASITICS)/SS.spef POWER_SPEF_TT=$(PARASITICS)/TT.spef \
	  scripts/power_ratio.sh

slvt-share: $(PNR)/final.def
	$(PYTHON) scripts/slvt_share.py --def $(PNR)/final.def

check-views: $(PNR)/views.done
	$(PYTHON) scripts/check_views.py --views $(PNR)/views --def $(PNR)/final.def \
	  --netlist $(PNR)/final.v --gds $(PNR)/final.gds --sdc-func $(SDC_FUNC) \
	  --sdc-shift $(SDC_SHIFT) --model-sdc $(PNR)/func_model.sdc

own-checks: four-state scan-shift clock-report power-ratio slvt-share check-views

# ============================================================================
# CI and sign-off
# ============================================================================

# CI: model, function on the RTL, the flow through global placement with its
# floorplan check, equivalence of that netlist and the early constraints run.
.PHONY: ci
ci: model-test function ci-flow equiv-ci early four-state

# Sign-off: every level from a clean checkout to GDS and views, the sign-off
# command in full, then the own checks on the same layout.
.PHONY: signoff
signoff: final views picture
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) own-checks
