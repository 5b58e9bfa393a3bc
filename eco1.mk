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
