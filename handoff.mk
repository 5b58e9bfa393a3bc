# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views from the routed database
# ----------------------------------------------------------------------------

# The views are those of the current release, 1.3 at 1.0 GHz, unless these
# name another routed database and the make targets that build it
HANDOFF_PNR        ?= $(eco2_PNR)
HANDOFF_LAYOUT     ?= final eco1-layout eco2-layout
HANDOFF            ?= build/handoff
HANDOFF_WORK       ?= $(HANDOFF).work
HANDOFF_CORNERS    ?= SS TT FF
HANDOFF_SDC_CORNER ?= SS
HANDOFF_NOTE       ?= doc/handoff_note.rst
HANDOFF_SMP_PERIOD ?= 1000
STA                ?= sta

HANDOFF_DATABASE = $(HANDOFF_PNR)/final.odb $(HANDOFF_PNR)/final.v $(HANDOFF_PNR)/final.gds
HANDOFF_LOAD     = flow/settings.tcl flow/handoff_load.tcl
HANDOFF_MODELS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SHIFT_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_VIEWS    = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .func.sdc .shift.sdc) \
                   $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_FILES    = $(HANDOFF_VIEWS) $(HANDOFF)/handoff_note.rst $(HANDOFF)/model_check.rpt \
                   $(HANDOFF)/model_check_shift.rpt

HANDOFF_ENV = PNR_HANDOFF=$(HANDOFF) PNR_BUILD=$(HANDOFF_PNR)

.PHONY: handoff check-handoff handoff-faults
handoff: $(HANDOFF)/MANIFEST

# ---------------------------------------------------------------- Database ---
# A missing database is built by the flow. One that exists is taken as it
# stands, so that the views can also come from a copy of a routed run. Run
# the layout's make target first where the layout may be out of date.
$(HANDOFF_DATABASE) &:
	$(MAKE) $(HANDOFF_LAYOUT)

# ---------------------------------------------------------- Layout copies ---
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_PNR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_PNR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- Abstract ---
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_PNR)/final.odb flow/settings.tcl flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/abstract.log

# ------------------------------------------------ Timing models and SPEF ---
# The models are written from the functional constraints without the input
# driving cell, which the model would otherwise count into every arc.
$(HANDOFF_WORK)/func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Each corner in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_PNR)/final.odb $(HANDOFF_WORK)/func_model.sdc \
                                                        $(HANDOFF_LOAD) flow/handoff_model.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) PNR_CORNER=$* PNR_SDC_MODEL=$(HANDOFF_WORK)/func_model.sdc \
	  $(PNR_RUN) flow/handoff_model.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/model_$*.log

# ---------------------------------------------------- Shift timing models ---
# The grade's shift constraints source release 1.1's, which a copy in the
# work folder would not find, so the project files that they source are
# written into the copy before the driving cell is taken out.
$(HANDOFF_WORK)/shift_model.sdc: $(SDC_SHIFT) constraints/$(DESIGN).shift.sdc scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py model-sdc $< > $@.new
	mv $@.new $@
	! grep -n set_driving_cell $@

# Each corner in a session of its own, on the SPEF of that corner's
# functional session
$(HANDOFF_SHIFT_MODELS): $(HANDOFF)/$(DESIGN)_shift_%.lib: $(HANDOFF_PNR)/final.odb $(HANDOFF)/$(DESIGN)_%.spef \
                         $(HANDOFF_WORK)/shift_model.sdc $(HANDOFF_LOAD) flow/handoff_model_shift.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) PNR_CORNER=$* PNR_SDC_MODEL=$(HANDOFF_WORK)/shift_model.sdc \
	  $(PNR_RUN) flow/handoff_model_shift.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/model_shift_$*.log

# ------------------------------------------------------------- Constraints ---
# Each mode in a session of its own, on the parasitics of the corner whose
# clock arrivals the port budgets count from
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) PNR_CORNER=$(HANDOFF_SDC_CORNER) PNR_MODE=$(1) PNR_SDC_MODE=$(2) \
	  $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/sdc_$(1).log
endef

HANDOFF_SDC_INPUTS = $(HANDOFF_PNR)/final.odb $(HANDOFF)/$(DESIGN)_$(HANDOFF_SDC_CORNER).spef \
                     $(HANDOFF_LOAD) flow/handoff_sdc.tcl

$(HANDOFF)/$(DESIGN).func.sdc: $(SDC_FUNC) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,func,$(SDC_FUNC))

$(HANDOFF)/$(DESIGN).shift.sdc: $(SDC_SHIFT) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,shift,$(SDC_SHIFT))

# ---------------------------------------------------- Note and model check ---
# The integration note is written by hand, and the hand-off stops without it
$(HANDOFF)/handoff_note.rst: FORCE
	@mkdir -p $(@D)
	@test -f $(HANDOFF_NOTE) || { echo "$(HANDOFF_NOTE) is missing, and the hand-off needs it"; exit 1; }
	@cmp -s $(HANDOFF_NOTE) $@ || cp $(HANDOFF_NOTE) $@

$(HANDOFF)/model_check.rpt: $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF)/$(DESIGN).v \
                            scripts/check_handoff.py scripts/handoff_timing.tcl
	$(PYTHON) scripts/check_handoff.py compare --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) \
	  --platform $(PLATFORM_DIR) --sta $(STA) --threads $(TOOL_THREADS) \
	  --smp-period $(HANDOFF_SMP_PERIOD) --work $(HANDOFF_WORK)/compare --out $@

$(HANDOFF)/model_check_shift.rpt: $(HANDOFF_SHIFT_MODELS) $(HANDOFF_SPEFS) $(HANDOFF)/$(DESIGN).v \
                                  scripts/check_handoff.py scripts/handoff_timing.tcl
	$(PYTHON) scripts/check_handoff.py compare --mode shift --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) \
	  --platform $(PLATFORM_DIR) --sta $(STA) --threads $(TOOL_THREADS) \
	  --work $(HANDOFF_WORK)/compare_shift --out $@

# ---------------------------------------------------------------- Manifest ---
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py manifest --handoff $(HANDOFF) --database $(HANDOFF_PNR) \
	  $(notdir $(HANDOFF_FILES)) > $@.new
	mv $@.new $@

# ------------------------------------------------------------------ Checks ---
# The folder is checked as it stands, so that a copy can be checked too
check-handoff:
	$(PYTHON) scripts/check_handoff.py check --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) \
	  --platform $(PLATFORM_DIR) --sta $(STA) --def $(HANDOFF_PNR)/final.def \
	  --sdc-func $(SDC_FUNC) --sdc-shift $(SDC_SHIFT)

# The check must fail on a model whose hop_idx has lost its arcs and on a
# shift model whose scan_out[5] has lost its arc, each for that reason.
# They need no layout, so they can run with the other bad inputs.
handoff-faults:
	@mkdir -p $(FAULTS_DIR)
	@$(call expect_fail,$(PYTHON) scripts/check_handoff.py liberty tests/cases/bad_model.lib \
	  --ports rtl/$(DESIGN).sv --sta $(STA),handoff_model,hop_idx\[3\] has no rising_edge arc from clk_smp)
	@$(call expect_fail,$(PYTHON) scripts/check_handoff.py liberty tests/cases/bad_shift_model.lib --mode shift \
	  --ports rtl/$(DESIGN).sv --sta $(STA),handoff_shift_model,scan_out\[5\] has no rising_edge arc from tst_clk)
