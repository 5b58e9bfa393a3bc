# ----------------------------------------------------------------------------
# convergence.mk  Loop convergence cases on ECO 2's source copy
# ----------------------------------------------------------------------------

ECO2_CONVERGENCE  := $(ECO2)/convergence
CONVERGENCE_DRAWS := 0 1 2 3
CONVERGENCE_ITEM  := hop_count=5,hop_base=27717,hop_step=1055,amplitude=1200
CONVERGENCE_MU3   := hop_jump=1,hop_count=5,hop_base=27392,hop_step=512,amplitude=1200
CONVERGENCE_MU4   := hop_jump=1,hop_count=5,hop_base=28032,hop_step=256,amplitude=1200
CONVERGENCE_MU5   := hop_jump=1,hop_count=5,hop_base=28352,hop_step=128,amplitude=1200
CONVERGENCE_MU6   := hop_jump=1,hop_count=5,hop_base=28512,hop_step=64,amplitude=1200
CONVERGENCE_HALF  := $(CONVERGENCE_MU4)
CONVERGENCE_ONE   := hop_jump=1,hop_count=1,hop_base=26214,hop_step=0,amplitude=1200
CONVERGENCE_TOP   := hop_jump=1,hop_count=5,hop_base=30204,hop_step=600,amplitude=1200

# ============================================================================
# Cases
# ============================================================================

# Each case is NAME:EXPECTED:PLUSARGS and runs once per draw. "within" is a
# case under the conditions of the convergence promise, "miss" one outside
# them that must be seen to fail, and "listed" one under them that the RTL
# misses. A listed case that comes within fails the run, so that the list
# is kept true.
#
# The MU plans put two hops exactly 2^(11-MU) increments from 28672, one on
# either side. The half plan puts them 128 away at MU 3, and the 1750 case
# has a hop at 28672 itself.
CONVERGENCE_CASES := \
  mu3_shift1_512:within:mu=3,loop_shift=1,settle=512,window=512,sweeps=24,$(CONVERGENCE_MU3) \
  mu3_shift2_128:within:mu=3,loop_shift=2,settle=128,window=128,sweeps=32,$(CONVERGENCE_MU3) \
  mu3_shift3_128:within:mu=3,loop_shift=3,settle=128,window=128,sweeps=48,$(CONVERGENCE_MU3) \
  mu3_shift3_128_no_step:within:mu=3,loop_shift=3,settle=128,window=128,sweeps=48,hop_jump=0,$(CONVERGENCE_MU3) \
  mu3_shift1_512_one_hop:within:mu=3,loop_shift=1,settle=512,window=512,sweeps=24,$(CONVERGENCE_ONE) \
  mu3_shift3_128_top:within:mu=3,loop_shift=3,settle=128,window=128,sweeps=48,$(CONVERGENCE_TOP) \
  mu4_shift3_256:within:mu=4,loop_shift=3,settle=256,window=256,sweeps=48,$(CONVERGENCE_MU4) \
  mu5_shift2_512:within:mu=5,loop_shift=2,settle=512,window=512,sweeps=32,$(CONVERGENCE_MU5) \
  mu6_shift1_4096:within:mu=6,loop_shift=1,settle=4096,window=4096,sweeps=24,$(CONVERGENCE_MU6) \
  mu3_shift1_130:miss:mu=3,loop_shift=1,settle=130,window=130,sweeps=24,$(CONVERGENCE_ITEM) \
  mu3_shift3_130_step:miss:mu=3,loop_shift=3,settle=130,window=130,sweeps=48,hop_jump=1,$(CONVERGENCE_ITEM) \
  mu3_shift2_128_half:miss:mu=3,loop_shift=2,settle=128,window=128,sweeps=32,$(CONVERGENCE_HALF) \
  mu3_shift1_128_one_hop:miss:mu=3,loop_shift=1,settle=128,window=128,sweeps=24,$(CONVERGENCE_ONE) \
  mu5_shift2_1024_1750:miss:mu=5,loop_shift=2,settle=1024,window=1024,sweeps=32,hop_jump=1,hop_count=5,hop_base=28672,hop_step=700,amplitude=1200

# ============================================================================
# Run
# ============================================================================

# The bench exits 1 on a draw outside the tolerance, so its exit code is not
# used. A draw is outside when its log has a RESULT line that says so and no
# failure but the distance. A log without a RESULT line, or with any other
# failure, makes the case an error, which never passes.
.PHONY: eco2-convergence
eco2-convergence: $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_CONVERGENCE)
	@failed=0; listed=0; total=0; \
	printf '%-26s %-8s %-8s %-28s %s\n' case expected outcome 'worst DG/DT per draw' verdict | tee $(ECO2_CONVERGENCE)/summary.txt; \
	for spec in $(CONVERGENCE_CASES); do \
	  name=$${spec%%:*}; rest=$${spec#*:}; expected=$${rest%%:*}; args=$${rest#*:}; \
	  plus=$$(echo "+$$args" | sed 's/,/ +/g'); \
	  outcome=within; worst=""; \
	  for draw in $(CONVERGENCE_DRAWS); do \
	    log=$(ECO2_CONVERGENCE)/$${name}_d$$draw.log; \
	    $(SIM_RUN) -f $(ECO2_SRC)/tb/convergence.f --top convergence_tb --seed 1 $$plus +seed=$$draw > $$log 2>&1 || true; \
	    result=$$(grep '^RESULT' $$log || true); \
	    others=$$(grep 'STUDY FAIL at' $$log | grep -vc 'distance above' || true); \
	    if [ "$$others" != 0 ] || [ -z "$$result" ]; then outcome=error; \
	    elif [ "$${result%, outside}" != "$$result" ] && [ $$outcome = within ]; then outcome=outside; \
	    elif [ "$${result%, within}" = "$$result" ] && [ "$${result%, outside}" = "$$result" ]; then outcome=error; fi; \
	    worst="$$worst $$(echo "$$result" | sed -n 's/.*worst DG \([0-9]*\) DT \([0-9]*\).*/\1\/\2/p')"; \
	  done; \
	  case $$expected:$$outcome in \
	    within:within|miss:outside) verdict=ok ;; \
	    listed:outside) verdict="listed miss"; listed=$$((listed + 1)) ;; \
	    *) verdict=FAIL; failed=$$((failed + 1)) ;; \
	  esac; \
	  total=$$((total + 1)); \
	  printf '%-26s %-8s %-8s %-28s %s\n' $$name $$expected $$outcome "$$worst" "$$verdict" | tee -a $(ECO2_CONVERGENCE)/summary.txt; \
	done; \
	echo "convergence: $$total cases of $(words $(CONVERGENCE_DRAWS)) draws, $$listed listed misses, $$failed failed" | tee -a $(ECO2_CONVERGENCE)/summary.txt; \
	[ $$failed = 0 ]

# ============================================================================
# Study
# ============================================================================

# The whole grid of run 25: every case list in tests/convergence, 1492
# calibrations, four simulations at a time with one thread each. It took
# 7 minutes (28 minutes of simulation). A case that should come within and
# misses, one that should miss and comes within, and a log without a result
# fail it. MU 11 is a listed error, since its sweeps outrun the testbench's
# limit of 200,000 cycles a sweep.
ECO2_CONVERGENCE_STUDY := $(ECO2)/convergence_study
CONVERGENCE_STUDY_LISTS = $(sort $(wildcard tests/convergence/*.json))

.PHONY: eco2-convergence-study
eco2-convergence-study: TOOL_THREADS = 1
eco2-convergence-study: $(ECO2_SRC)/applied
	$(PYTHON) tests/convergence/make_cases.py --check
	$(PYTHON) scripts/convergence_runs.py --filelist $(ECO2_SRC)/tb/convergence.f \
	  --out $(ECO2_CONVERGENCE_STUDY) --jobs 4 $(CONVERGENCE_STUDY_LISTS)
