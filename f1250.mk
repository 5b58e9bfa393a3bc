# ----------------------------------------------------------------------------
# f1250.mk  Speed grade F1250: release 1.1's function at 1.25 GHz
# ----------------------------------------------------------------------------

F1250          := build/f1250
F1250_SRC      := $(F1250)/src
F1250_PATCHES  := $(sort $(wildcard f1250/*.patch))
F1250_SDC_DIR  := constraints/f1250
F1250_SDC      := $(F1250_SDC_DIR)/$(DESIGN).flow.sdc
F1250_SDC_FUNC := $(F1250_SDC_DIR)/$(DESIGN).func.sdc
F1250_SDC_SHIFT := $(F1250_SDC_DIR)/$(DESIGN).shift.sdc
F1250_SETTINGS := f1250/settings.tcl
F1250_CONFIG   ?= signoff/$(DESIGN)_f1250.toml

# ============================================================================
# Sources: release 1.1's, with the grade's patches
# ============================================================================

# The grade starts from ECO 1's patched copy of the released sources and
# applies its own patches in name order. Neither the released sources nor
# ECO 1's patches change.
$(F1250)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_BASE) $(ECO1_PATCHES) $(F1250_PATCHES) eco1.mk f1250.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F1250_SRC)/applied: $(F1250)/src.sum $(ECO1_SRC)/applied
	rm -rf $(F1250_SRC)
	mkdir -p $(F1250_SRC)
	cp -r $(ECO1_SRC)/. $(F1250_SRC)
	rm $(F1250_SRC)/applied
	for patch in $(F1250_PATCHES); do \
	  patch -p1 -s -d $(F1250_SRC) --no-backup-if-mismatch < $$patch; \
	done
	sed -i 's|^$(ECO1_SRC)/|$(F1250_SRC)/|' $(F1250_SRC)/tb/*.f
	! grep -n '$(ECO1_SRC)/' $(F1250_SRC)/tb/*.f
	touch $@

.PHONY: f1250-src
f1250-src: $(F1250_SRC)/applied

# ============================================================================
# Benches at the grade's period
# ============================================================================

# The four-state, two-node ring and clip clear case testbenches drive
# clk_smp at 1.0 ns and take no period. A second copy of the grade's sources
# takes the patches in f1250/bench, which drive it at 800 ps; the grade's
# sources and the locked testbench stay as they are.
F1250_BENCH         := $(F1250)/bench800
F1250_BENCH_PATCHES := $(sort $(wildcard f1250/bench/*.patch))

$(F1250)/bench800.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(F1250_BENCH_PATCHES) f1250.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F1250_BENCH)/applied: $(F1250)/bench800.sum $(F1250_SRC)/applied
	rm -rf $(F1250_BENCH)
	mkdir -p $(F1250_BENCH)
	cp -r $(F1250_SRC)/. $(F1250_BENCH)
	rm $(F1250_BENCH)/applied
	for patch in $(F1250_BENCH_PATCHES); do \
	  patch -p1 -s -d $(F1250_BENCH) --no-backup-if-mismatch < $$patch; \
	done
	sed -i 's|^$(F1250_SRC)/|$(F1250_BENCH)/|' $(F1250_BENCH)/tb/*.f
	! grep -n '$(F1250_SRC)/' $(F1250_BENCH)/tb/*.f
	touch $@

.PHONY: f1250-bench-src
f1250-bench-src: $(F1250_BENCH)/applied

# ============================================================================
# Synthesis at the grade's period
# ============================================================================

F1250_SYN       := $(F1250)/syn
F1250_NETLIST   := $(F1250_SYN)/$(DESIGN).v
F1250_RTL_FILES  = $(F1250_SRC)/rtl/cal_pkg.sv \
                   $(filter-out $(F1250_SRC)/rtl/cal_pkg.sv,$(sort $(wildcard $(F1250_SRC)/rtl/*.sv)))
F1250_SYN_VARS   = SYN_DIR=$(F1250_SYN) RTL_FILES='$$(F1250_RTL_FILES)' SYNTH_SDC=$(F1250_SDC_FUNC) \
                   F1250_PATCHES='$(F1250_PATCHES)'

.PHONY: f1250-syn f1250-equiv-syn
f1250-syn: $(F1250_SRC)/applied
	$(MAKE) --no-print-directory $(F1250_SYN_VARS) synth

f1250-equiv-syn: f1250-syn
	$(MAKE) --no-print-directory $(F1250_SYN_VARS) equiv

# ============================================================================
# Layout: the flow's stages with the grade's settings and constraints
# ============================================================================

F1250_PNR      := $(F1250)/pnr
F1250_PNR_VARS  = PNR=$(F1250_PNR) NETLIST=$(F1250_NETLIST) SDC=$(F1250_SDC) \
                  SDC_FUNC=$(F1250_SDC_FUNC) SDC_SHIFT=$(F1250_SDC_SHIFT) \
                  PNR_GRADE=$(F1250_SETTINGS) GRADE_SDC_FILES='$(wildcard $(F1250_SDC_DIR)/*.sdc)'

# make f1250-layout STAGE=place stops after that stage
STAGE ?= final

.PHONY: f1250-layout f1250-ci-flow
f1250-layout: f1250-syn
	$(MAKE) --no-print-directory $(F1250_PNR_VARS) $(STAGE)

f1250-ci-flow: f1250-syn
	$(MAKE) --no-print-directory $(F1250_PNR_VARS) ci-flow

F1250_PICTURE := runs/layout_f1250.png

.PHONY: f1250-picture
f1250-picture: $(F1250_PICTURE)

$(F1250_PICTURE): $(F1250_PNR)/final.def flow/picture.tcl
	PNR_PICTURE_DEF=$< PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(F1250_PNR)/logs/picture.log
