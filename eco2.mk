# ----------------------------------------------------------------------------
# eco2.mk  ECO 2: solve plan, loop gain, stop and status bundle, on the
#          routed databases of release 1.1 and of the F1250 grade
# ----------------------------------------------------------------------------

# Release 1.1's sources (ECO 1's patched copy) take the patches in eco/eco2,
# in name order, in a copy of their own. The 1.0 GHz design and the F1250
# grade share that copy, since the grade's RTL is release 1.1's. Each layout
# is an ECO on its own routed database: release 1.1's for the 1.0 GHz design
# (build/eco2) and the grade's (build/f1250_eco2).

ECO2          := build/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_PATCHES  := $(sort $(wildcard eco/eco2/*.patch))

# ============================================================================
# Patched copy of release 1.1's sources
# ============================================================================

$(ECO2)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_BASE) $(ECO1_PATCHES) $(ECO2_PATCHES) eco1.mk eco2.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/applied: $(ECO2)/src.sum $(ECO1_SRC)/applied
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/. $(ECO2_SRC)
	rm $(ECO2_SRC)/applied
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch; \
	done
	sed -i 's|^$(ECO1_SRC)/|$(ECO2_SRC)/|' $(ECO2_SRC)/tb/*.f
	sed -i 's|"$(ECO1_SRC)/tests/cases/"|"$(ECO2_SRC)/tests/cases/"|' $(ECO2_SRC)/tb/*.sv
	! grep -n '$(ECO1_SRC)/' $(ECO2_SRC)/tb/*.f $(ECO2_SRC)/tb/*.sv
	touch $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# ============================================================================
# One ECO layout: $(call eco2_layout,NAME,FOLDER,START,OLD NETLIST,SYNTH SDC,
#                 FLOW SDC,GRADE SETTINGS,GRADE SDC FILES,SETUP MARGIN,
#                 HOLD MARGIN)
# ============================================================================

# START is the folder of the routed database that the ECO starts from, and
# OLD NETLIST its synthesized netlist. Both are read as they stand: the
# layouts of release 1.1 and of the grade are built by their own rules
# (eco1-layout, f1250-layout), and their content counts in the sums.
ECO2_RTL_FILES = $(ECO2_SRC)/rtl/cal_pkg.sv \
                 $(filter-out $(ECO2_SRC)/rtl/cal_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))

define eco2_layout
$(1)_SYN      := $(2)/syn
$(1)_NETLIST  := $(2)/syn/$$(DESIGN).v
$(1)_PNR      := $(2)/pnr
$(1)_FROM     := $(4) $(3)/final.v $(3)/final.def
$(1)_PATCH    := $(2)/pnr/cones.txt
$(1)_SYN_VARS  = SYN_DIR=$(2)/syn RTL_FILES='$$$$(ECO2_RTL_FILES)' SYNTH_SDC=$(5)

.PHONY: $(1)-syn $(1)-equiv-syn $(1)-cones $(1)-layout
$(1)-syn: $$(ECO2_SRC)/applied
	$$(MAKE) --no-print-directory $$($(1)_SYN_VARS) synth

$(1)-equiv-syn: $(1)-syn
	$$(MAKE) --no-print-directory $$($(1)_SYN_VARS) equiv

$(1)_cones_INPUTS   = scripts/eco_cones.py $$($(1)_NETLIST) $$($(1)_FROM)
$(1)_COMMON         = $$(COMMON) $(7) $(8) flow/scan.tcl flow/eco1_setup.tcl eco2.mk $$($(1)_PATCH)
$(1)_netlist_INPUTS = $$($(1)_COMMON) flow/eco1_netlist.tcl $(3)/final.def
$(1)_place_INPUTS   = $$($(1)_COMMON) flow/eco1_place.tcl $(2)/pnr/netlist.def
$(1)_scan_INPUTS    = $$($(1)_COMMON) flow/eco1_scan.tcl $(2)/pnr/place.def
$(1)_route_INPUTS   = $$($(1)_COMMON) flow/eco1_route.tcl $(6) $(2)/pnr/scan.def
$(1)_repair_INPUTS  = $$($(1)_COMMON) flow/eco1_repair.tcl $$(ECO1_REPAIR) $(6) $(2)/pnr/route.def
$(1)_final_INPUTS   = $$($(1)_COMMON) flow/eco1_finish.tcl flow/merge_gds.py scripts/eco_changes.py \
                      $(6) $(2)/pnr/repair.def

$(1)_ENV = PNR_BUILD=$(2)/pnr PNR_ECO_START=$(3)/final.odb PNR_ECO_PATCH=$(2)/pnr/cones.txt \
           PNR_THREADS=$$(TOOL_THREADS) PNR_ECO_REPAIR=$$(ECO1_REPAIR) PNR_SDC=$(6) \
           PNR_GRADE=$(7) PNR_ECO_SETUP_MARGIN=$(9) PNR_ECO_HOLD_MARGIN=$(10) \
           PNR_ECO_SPEF_SLOW= PNR_ECO_SPEF_FAST=

$(2)/pnr/%.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$($(1)_$$*_INPUTS)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Inputs made here are built before a sum is taken; the new netlist comes
# from the synthesis make above.
$(2)/pnr/cones.sum:   $(1)-syn
$(2)/pnr/netlist.sum: $$(filter-out $$($(1)_FROM),$$($(1)_netlist_INPUTS))
$(2)/pnr/place.sum:   $$($(1)_place_INPUTS)
$(2)/pnr/scan.sum:    $$($(1)_scan_INPUTS)
$(2)/pnr/route.sum:   $$($(1)_route_INPUTS)
$(2)/pnr/repair.sum:  $$($(1)_repair_INPUTS)
$(2)/pnr/final.sum:   $$($(1)_final_INPUTS)

$(2)/pnr/cones.txt: $(2)/pnr/cones.sum
	@mkdir -p $(2)/pnr/reports
	$$(PYTHON) scripts/eco_cones.py --old $(4) --new $$($(1)_NETLIST) --layout $(3)/final.v \
	  $$(foreach lef,$$(ECO1_LEFS),--lef $$(lef)) $$(foreach lib,$$(ECO1_LIBS),--liberty $$(lib)) \
	  --prefix eco2_ --patch $$@ --report $(2)/pnr/reports/cones.rpt --work $(2)/pnr/cones

$(2)/pnr/netlist.def: $(2)/pnr/netlist.sum
	$$(call eco2_stage,$(1),netlist)
$(2)/pnr/place.def: $(2)/pnr/place.sum
	$$(call eco2_stage,$(1),place)
$(2)/pnr/scan.def: $(2)/pnr/scan.sum
	$$(call eco2_stage,$(1),scan)
$(2)/pnr/route.def: $(2)/pnr/route.sum
	$$(call eco2_stage,$(1),route)
$(2)/pnr/repair.def: $(2)/pnr/repair.sum
	$$(call eco2_stage,$(1),repair)

$(2)/pnr/final.def: $(2)/pnr/final.sum
	$$(call eco2_stage,$(1),finish)
	$$(KLAYOUT_PY) flow/merge_gds.py --def $(2)/pnr/final.def --out $(2)/pnr/final.gds \
	  --platform $$(PLATFORM_DIR) 2>&1 | tee -a $(2)/pnr/logs/finish.log
	$$(PYTHON) scripts/eco_changes.py --start $(3)/final.def --final $(2)/pnr/final.def \
	  --report $(2)/pnr/reports/changes.rpt --except-list $(2)/pnr/reports/frozen_except.toml

$(1)-cones:  $(2)/pnr/cones.txt
$(1)-layout: $(2)/pnr/final.def
endef

define eco2_stage
	@mkdir -p $($(1)_PNR)/logs
	$($(1)_ENV) $(PNR_RUN) flow/eco1_$(2).tcl 2>&1 | tee $($(1)_PNR)/logs/$(2).log
endef

# The 1.0 GHz design on release 1.1's database. Setup repair aims at the
# margin that release 1.0 reached as the router's extraction reads it, and
# hold repair at 9.5 ps, as in ECO 1 (flow/eco1_setup.tcl).
ECO2_FUNC_SDC := constraints/$(DESIGN).func.sdc
$(eval $(call eco2_layout,eco2,$(ECO2),$(ECO1_PNR),$(ECO1_NETLIST),$(ECO2_FUNC_SDC),$(SDC),,,37.5,9.5))

# The grade on its own database, with its settings and constraints. Its
# worst setup path has 16.9 ps at sign-off, so repair aims at 5 ps and
# leaves alone the paths that the ECO does not touch; hold repair aims at
# 5 ps, below the grade's 8.3 ps, for the same reason.
F1250_ECO2     := build/f1250_eco2
F1250_GRADE_SDC = $(wildcard $(F1250_SDC_DIR)/*.sdc)
$(eval $(call eco2_layout,f1250-eco2,$(F1250_ECO2),$(F1250_PNR),$(F1250_NETLIST),$(F1250_SDC_FUNC),$(F1250_SDC),$(F1250_SETTINGS),$(F1250_GRADE_SDC),5,5))

# ============================================================================
# Benches at the grade's period
# ============================================================================

# The four-state, two-node ring and clip clear case testbenches drive
# clk_smp at 1.0 ns. A second copy of ECO 2's sources takes the grade's
# patches in f1250/bench, which drive it at 800 ps.
F1250_ECO2_BENCH := $(F1250_ECO2)/bench800

$(F1250_ECO2)/bench800.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(F1250_BENCH_PATCHES) eco2.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F1250_ECO2_BENCH)/applied: $(F1250_ECO2)/bench800.sum $(ECO2_SRC)/applied
	rm -rf $(F1250_ECO2_BENCH)
	mkdir -p $(F1250_ECO2_BENCH)
	cp -r $(ECO2_SRC)/. $(F1250_ECO2_BENCH)
	rm $(F1250_ECO2_BENCH)/applied
	for patch in $(F1250_BENCH_PATCHES); do \
	  patch -p1 -s -d $(F1250_ECO2_BENCH) --no-backup-if-mismatch < $$patch; \
	done
	sed -i 's|^$(ECO2_SRC)/|$(F1250_ECO2_BENCH)/|' $(F1250_ECO2_BENCH)/tb/*.f
	sed -i 's|"$(ECO2_SRC)/tests/cases/"|"$(F1250_ECO2_BENCH)/tests/cases/"|' $(F1250_ECO2_BENCH)/tb/*.sv
	! grep -n '$(ECO2_SRC)/' $(F1250_ECO2_BENCH)/tb/*.f $(F1250_ECO2_BENCH)/tb/*.sv
	touch $@

.PHONY: f1250-eco2-bench-src
f1250-eco2-bench-src: $(F1250_ECO2_BENCH)/applied

# ============================================================================
# Pictures
# ============================================================================

.PHONY: eco2-picture f1250-eco2-picture
eco2-picture: runs/layout_eco2.png
f1250-eco2-picture: runs/layout_f1250_eco2.png

runs/layout_eco2.png: $(eco2_PNR)/final.def flow/picture.tcl
runs/layout_f1250_eco2.png: $(f1250-eco2_PNR)/final.def flow/picture.tcl
runs/layout_eco2.png runs/layout_f1250_eco2.png:
	PNR_PICTURE_DEF=$< PNR_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(<D)/logs/picture.log

# ============================================================================
# The new tests on release 1.1's RTL
# ============================================================================

# Release 1.1's sources with ECO 2's testbench and model patches, and none
# of its RTL. The runs that hold the tests of the five engine faults must
# fail there, each with a BENCH FAIL, and every other run of the testbench
# must still pass. The vectors run fails there on the case solve_wrap, whose
# tau lies past the 16-bit limit that release 1.1 lacks (fault 3);
# scripts/fit_wrap_report.py gives its DT reads on each release.
ECO2_BEFORE       := $(ECO2)/before
ECO2_BEFORE_PATCHES := $(sort $(wildcard eco/eco2/*_tb_*.patch eco/eco2/*_model_*.patch))
ECO2_BEFORE_FAILS := converge hopcount ring vectors
ECO2_BEFORE_PASSES := workload idle loop gaps reset_conv reset_ring shift clip

$(ECO2_BEFORE)/applied: $(ECO2)/src.sum $(ECO1_SRC)/applied
	rm -rf $(ECO2_BEFORE)
	mkdir -p $(ECO2_BEFORE)
	cp -r $(ECO1_SRC)/. $(ECO2_BEFORE)
	rm $(ECO2_BEFORE)/applied
	for patch in $(ECO2_BEFORE_PATCHES); do \
	  patch -p1 -s -d $(ECO2_BEFORE) --no-backup-if-mismatch < $$patch; \
	done
	sed -i 's|"$(ECO1_SRC)/tests/cases/"|"$(ECO2_BEFORE)/tests/cases/"|' $(ECO2_BEFORE)/tb/*.sv
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(f.replace(sys.argv[2], sys.argv[3]) for f in d["files"] + d["bench"]["files"]))' \
	  designs/$(DESIGN)_eco2.json $(ECO2_SRC) $(ECO2_BEFORE) > $(ECO2_BEFORE)/bench.f
	! grep -n '$(ECO2_SRC)/' $(ECO2_BEFORE)/bench.f
	touch $@

.PHONY: eco2-before
eco2-before: $(ECO2_BEFORE)/applied
	@mkdir -p $(ECO2_BEFORE)/logs
	@wrong=; for run in $(ECO2_BEFORE_FAILS) $(ECO2_BEFORE_PASSES); do \
	  log=$(ECO2_BEFORE)/logs/$$run.log; \
	  $(SIM_RUN) -f $(ECO2_BEFORE)/bench.f --top $(DESIGN)_tb --seed 1 +test=$$run +period_ns=1.0 > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then outcome=fail; \
	  elif [ "$$(grep 'BENCH' $$log | tail -1)" = "BENCH PASS" ]; then outcome=pass; \
	  else outcome=error; fi; \
	  case " $(ECO2_BEFORE_FAILS) " in *" $$run "*) expected=fail ;; *) expected=pass ;; esac; \
	  echo "$$run: $$outcome on release 1.1's RTL, expected $$expected"; \
	  [ $$outcome = $$expected ] || wrong="$$wrong $$run"; \
	done; \
	if [ -n "$$wrong" ]; then echo "eco2-before: unexpected outcome in$$wrong"; exit 1; fi
	$(PYTHON) scripts/fit_wrap_report.py --model $(ECO2_SRC)/model --log $(ECO2_BEFORE)/logs/vectors.log \
	  --expect wrap,tau24

# ============================================================================
# The fit's 16-bit wrap of u, seen to fail without it
# ============================================================================

# ECO 2's sources with the vectors that the model gives when u does not wrap
# (CALMODEL_ABLATE=fit_wrap). The vectors run must fail there, first on the
# DT reads of the case solve_wrap, the last case that it runs, which must be
# those of the fit with the wrap; the output words that follow, filtered with
# the taps of the model's DT, fail after them.
ECO2_NO_WRAP := $(ECO2)/no_wrap

.PHONY: eco2-fit-wrap-bad
eco2-fit-wrap-bad: $(ECO2_SRC)/applied
	rm -rf $(ECO2_NO_WRAP)
	mkdir -p $(ECO2_NO_WRAP)
	cp -r $(ECO2_SRC)/. $(ECO2_NO_WRAP)
	cd $(ECO2_NO_WRAP) && CALMODEL_ABLATE=fit_wrap $(PYTHON) model/gen_cases.py
	! cmp -s $(ECO2_SRC)/tests/cases/solve_wrap.reg.hex $(ECO2_NO_WRAP)/tests/cases/solve_wrap.reg.hex
	sed -i 's|"$(ECO2_SRC)/tests/cases/"|"$(ECO2_NO_WRAP)/tests/cases/"|' $(ECO2_NO_WRAP)/tb/*.sv
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(f.replace(sys.argv[2], sys.argv[3]) for f in d["files"] + d["bench"]["files"]))' \
	  designs/$(DESIGN)_eco2.json $(ECO2_SRC) $(ECO2_NO_WRAP) > $(ECO2_NO_WRAP)/bench.f
	! grep -n '$(ECO2_SRC)/' $(ECO2_NO_WRAP)/bench.f $(ECO2_NO_WRAP)/tb/alkalurops_cal_tb.sv
	$(SIM_RUN) -f $(ECO2_NO_WRAP)/bench.f --top $(DESIGN)_tb --seed 1 +test=vectors +period_ns=1.0 \
	  > $(ECO2_NO_WRAP)/vectors.log 2>&1 || true
	@grep 'BENCH FAIL' $(ECO2_NO_WRAP)/vectors.log | head -10
	@grep 'BENCH FAIL' $(ECO2_NO_WRAP)/vectors.log | head -1 | \
	  grep -q 'case solve_wrap: register 3[89a-f] reads' || \
	  { echo "eco2-fit-wrap-bad: the first failure is not a DT read of solve_wrap"; exit 1; }
	$(PYTHON) scripts/fit_wrap_report.py --model $(ECO2_SRC)/model --log $(ECO2_NO_WRAP)/vectors.log \
	  --expect wrap,tau16
	@echo "eco2-fit-wrap-bad: the vectors run fails first on solve_wrap's DT reads without the wrap, as it must"
