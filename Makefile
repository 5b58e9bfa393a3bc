# ----------------------------------------------------------------------------
# Makefile  Layout flow from netlist to GDS
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec

DESIGN       := alkalurops_cal
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR          := build/pnr
NETLIST      ?= build/syn/$(DESIGN).v
SDC          ?= constraints/$(DESIGN).flow.sdc
SDC_FUNC     ?= constraints/$(DESIGN).func.sdc
SDC_SHIFT    ?= constraints/$(DESIGN).shift.sdc
PYTHON       ?= python3
KLAYOUT_PY   ?= $(PYTHON_EXE)

export PLATFORM_DIR
export PNR_BUILD     = $(PNR)
export PNR_NETLIST   = $(NETLIST)
export PNR_SDC       = $(SDC)
export PNR_SDC_FUNC  = $(SDC_FUNC)
export PNR_SDC_SHIFT = $(SDC_SHIFT)
export PNR_GRADE

# ------------------------------------------------------------ Stage inputs ---
# A stage runs again when the content of its inputs changes. A stage reads
# the previous database, and its DEF stands for it in the sum. The layout
# constraints source the functional ones, so every constraint file counts.
# A speed grade adds its settings file and its own constraint files
PNR_GRADE       ?=
GRADE_SDC_FILES ?=
COMMON          := flow/settings.tcl flow/setup.tcl flow/vt.tcl $(wildcard constraints/*.sdc) $(PNR_GRADE) $(GRADE_SDC_FILES)
floorplan_INPUTS = $(COMMON) flow/floorplan.tcl flow/scan.tcl $(NETLIST) $(SDC)
pdn_INPUTS       = $(COMMON) flow/pdn.tcl $(PNR)/floorplan.def
place_INPUTS     = $(COMMON) flow/place.tcl flow/scan.tcl $(SDC) $(PNR)/pdn.def
cts_INPUTS       = $(COMMON) flow/cts.tcl $(SDC) $(PNR)/place.def
route_INPUTS     = $(COMMON) flow/route.tcl $(SDC) $(PNR)/cts.def
eco_INPUTS       = $(COMMON) flow/eco.tcl $(SDC) $(PNR)/route.def
final_INPUTS     = $(COMMON) flow/finish.tcl flow/merge_gds.py $(SDC) $(PNR)/eco.def
ci_INPUTS        = $(COMMON) flow/place.tcl flow/scan.tcl flow/ci_checks.tcl $(SDC) $(PNR)/pdn.def

STAGES := floorplan pdn place cts route eco final ci

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

$(PNR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs are built before the sum of a stage is taken
$(foreach stage,$(STAGES),$(eval $(PNR)/$(stage).sum: $$($(stage)_INPUTS)))

# ----------------------------------------------------------------- Stages ---
define run_stage
	@mkdir -p $(PNR)/logs
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(PNR)/logs/$(1).log
endef

$(PNR)/floorplan.def: $(PNR)/floorplan.sum
	$(call run_stage,floorplan)

$(PNR)/pdn.def: $(PNR)/pdn.sum
	$(call run_stage,pdn)

$(PNR)/place.def: $(PNR)/place.sum
	$(call run_stage,place)

$(PNR)/cts.def: $(PNR)/cts.sum
	$(call run_stage,cts)

$(PNR)/route.def: $(PNR)/route.sum
	$(call run_stage,route)

$(PNR)/eco.def: $(PNR)/eco.sum
	$(call run_stage,eco)

$(PNR)/final.def: $(PNR)/final.sum
	$(call run_stage,finish)
	$(KLAYOUT_PY) flow/merge_gds.py --def $(PNR)/final.def --out $(PNR)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee -a $(PNR)/logs/finish.log

# Through global placement only, with its own database names. The stamp
# stands only when the gate checks and the floorplan check have passed.
$(PNR)/ci/passed: $(PNR)/ci.sum scripts/check_floorplan.py
	@mkdir -p $(PNR)/ci $(PNR)/logs
	PNR_CI=1 $(PNR_RUN) flow/place.tcl 2>&1 | tee $(PNR)/logs/ci.log
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR)/floorplan.def --placed $(PNR)/ci/place.def
	touch $@

.PHONY: floorplan place cts route eco final picture ci-flow check-floorplan
floorplan: $(PNR)/pdn.def
place:     $(PNR)/place.def
cts:       $(PNR)/cts.def
route:     $(PNR)/route.def
eco:       $(PNR)/eco.def
final:     $(PNR)/final.def

ci-flow: $(PNR)/ci/passed

check-floorplan: $(PNR)/place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR)/floorplan.def --placed $(PNR)/place.def

# ---------------------------------------------------------------- Picture ---
PICTURE_DEF ?= build/eco1/pnr/final.def

picture: runs/layout.png

runs/layout.png: $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p runs
	PNR_PICTURE_DEF=$(PICTURE_DEF) PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(PNR)/logs/picture.log

# ECO 1 on the release 1.0 database
include eco1.mk

# Speed grade F1250 from release 1.1's sources
include f1250.mk

# ECO 2 on the databases of release 1.1 and of the grade
include eco2.mk

# Loop convergence cases on ECO 2's sources
include convergence.mk

# Continuous integration, sign-off and own checks
include checks.mk

# Hand-off views and their checks
include handoff.mk
