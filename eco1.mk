# ----------------------------------------------------------------------------
# eco1.mk  ECO 1: clip flags on the release 1.0 database
# ----------------------------------------------------------------------------

ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_BASE     := $(sort $(wildcard rtl/*.sv macros/*.sv model/*.py tests/cases/*) \
                   $(shell find tb -type f -not -name '*.pyc') design.json)

# ============================================================================
# Patched copy of the released sources
# ============================================================================

# The released RTL, testbench, model and vectors stay as they are. The
# patches in eco/ are applied, in name order, to a copy in the build folder.
$(ECO1)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_BASE) $(ECO1_PATCHES) eco1.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/applied: $(ECO1)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_BASE) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The released synthesis rule runs in a make of its own, with its folder
# and RTL pointed at the copy. The file list is expanded there, once the
# copy exists, and the rule's sum decides whether synthesis runs again.
ECO1_SYN       := $(ECO1)/syn
ECO1_NETLIST   := $(ECO1_SYN)/$(DESIGN).v
ECO1_RTL_FILES  = $(ECO1_SRC)/rtl/cal_pkg.sv \
                  $(filter-out $(ECO1_SRC)/rtl/cal_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_SYN_VARS   = SYN_DIR=$(ECO1_SYN) RTL_FILES='$$(ECO1_RTL_FILES)' ECO1_PATCHES='$(ECO1_PATCHES)'

.PHONY: eco1-syn eco1-equiv-syn
eco1-syn: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory $(ECO1_SYN_VARS) synth

# The new netlist against the patched RTL
eco1-equiv-syn: eco1-syn
	$(MAKE) --no-print-directory $(ECO1_SYN_VARS) equiv

# ============================================================================
# Cones of the new and changed registers
# ============================================================================

# Release 1.0's netlists and database are read as they stand and never
# built from here, since other work shares that folder. Their content
# still counts in the sums below.
ECO1_PNR        := $(ECO1)/pnr
ECO1_START      := $(PNR)/final.odb
ECO1_FROM       := $(NETLIST) $(PNR)/final.v $(PNR)/final.def
ECO1_PATCH      := $(ECO1_PNR)/cones.txt
ECO1_LEFS        = $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
ECO1_LIBS        = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE, \
                     $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco1_cones_INPUTS   = scripts/eco_cones.py $(ECO1_NETLIST) $(ECO1_FROM)

$(ECO1_PNR)/cones.txt: $(ECO1_PNR)/cones.sum
	@mkdir -p $(ECO1_PNR)/reports
	$(PYTHON) scripts/eco_cones.py --old $(NETLIST) --new $(ECO1_NETLIST) --layout $(PNR)/final.v \
	  $(foreach lef,$(ECO1_LEFS),--lef $(lef)) $(foreach lib,$(ECO1_LIBS),--liberty $(lib)) \
	  --patch $@ --report $(ECO1_PNR)/reports/cones.rpt --work $(ECO1_PNR)/cones

# ============================================================================
# ECO stages on the 1.0 database
# ============================================================================

# Repair calls with the router's own options, kept with the other tool files
ECO1_REPAIR    ?= $(wildcard $(TOOLS_DIR)/eco1_repair.tcl)

# Parasitics that stand in for the router's own extraction in the repair
# round, one file a corner, such as sign-off's parasitics/SS.spef and FF.spef
ECO1_SPEF_SLOW ?=
ECO1_SPEF_FAST ?=

# Each stage reads the database of the one before and writes its own. A
# stage runs again when the content of its inputs changes, with the DEF of
# the previous stage standing for its database.
ECO1_COMMON            = $(COMMON) flow/scan.tcl flow/eco1_setup.tcl $(ECO1_PATCH)
eco1_netlist_INPUTS    = $(ECO1_COMMON) flow/eco1_netlist.tcl $(PNR)/final.def
eco1_place_INPUTS      = $(ECO1_COMMON) flow/eco1_place.tcl $(ECO1_PNR)/netlist.def
eco1_scan_INPUTS       = $(ECO1_COMMON) flow/eco1_scan.tcl $(ECO1_PNR)/place.def
eco1_route_INPUTS      = $(ECO1_COMMON) flow/eco1_route.tcl $(SDC) $(ECO1_PNR)/scan.def
eco1_repair_INPUTS     = $(ECO1_COMMON) flow/eco1_repair.tcl $(ECO1_REPAIR) $(ECO1_SPEF_SLOW) $(ECO1_SPEF_FAST) \
                         $(SDC) $(ECO1_PNR)/route.def
eco1_final_INPUTS      = $(ECO1_COMMON) flow/eco1_finish.tcl flow/merge_gds.py scripts/eco_changes.py \
                         $(SDC) $(ECO1_PNR)/repair.def

ECO1_SUMS   := cones netlist place scan route repair final
ECO1_STAGES := netlist place scan route repair

ECO1_ENV = PNR_BUILD=$(ECO1_PNR) PNR_ECO_START=$(ECO1_START) PNR_ECO_PATCH=$(ECO1_PATCH) \
           PNR_THREADS=$(TOOL_THREADS) PNR_ECO_REPAIR=$(ECO1_REPAIR) \
           PNR_ECO_SPEF_SLOW=$(ECO1_SPEF_SLOW) PNR_ECO_SPEF_FAST=$(ECO1_SPEF_FAST)

$(ECO1_PNR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(eco1_$*_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs made here are built before a sum is taken. The new netlist comes
# from the synthesis make above.
$(foreach sum,$(ECO1_SUMS),$(eval $(ECO1_PNR)/$(sum).sum: \
  $$(filter-out $$(ECO1_FROM) $$(ECO1_NETLIST),$$(eco1_$(sum)_INPUTS))))
$(ECO1_PNR)/cones.sum: eco1-syn

define eco1_stage
	@mkdir -p $(ECO1_PNR)/logs
	$(ECO1_ENV) $(PNR_RUN) flow/eco1_$(1).tcl 2>&1 | tee $(ECO1_PNR)/logs/$(1).log
endef

$(foreach stage,$(ECO1_STAGES),$(eval $(ECO1_PNR)/$(stage).def: $(ECO1_PNR)/$(stage).sum ; $$(call eco1_stage,$(stage))))

$(ECO1_PNR)/final.def: $(ECO1_PNR)/final.sum
	$(call eco1_stage,finish)
	$(KLAYOUT_PY) flow/merge_gds.py --def $(ECO1_PNR)/final.def --out $(ECO1_PNR)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee -a $(ECO1_PNR)/logs/finish.log
	$(PYTHON) scripts/eco_changes.py --start $(PNR)/final.def --final $(ECO1_PNR)/final.def \
	  --report $(ECO1_PNR)/reports/changes.rpt --except-list $(ECO1_PNR)/reports/frozen_except.toml

.PHONY: eco1-cones eco1-layout eco1
eco1-cones:  $(ECO1_PATCH)
eco1-layout: $(ECO1_PNR)/final.def
eco1:        eco1-layout
