#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_ratio.sh  Idle to full-load standard-cell power ratio
# ----------------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
started=$SECONDS
BUILD=${POWER_BUILD:-build/power}
NETLIST=${POWER_NETLIST:-build/pnr/final.v}
DEF=${POWER_DEF:-build/pnr/final.def}
PARASITICS=${PARASITICS:-build/signoff/alkalurops_cal/parasitics}
SPEF_SS=${POWER_SPEF_SS:-$PARASITICS/SS.spef}
SPEF_TT=${POWER_SPEF_TT:-$PARASITICS/TT.spef}
SEED=${POWER_SEED:-1}
SOURCES=${POWER_SOURCES:-.}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
CORNERS="SS TT"
LIMIT=15
# The bench runs at its default clk_smp period unless one is named, as a
# speed grade does (POWER_PERIOD_NS=0.8)
PERIOD=${POWER_PERIOD_NS:+"+period_ns=$POWER_PERIOD_NS"}

fail() {
  echo "idle_power_ratio_pct - limit $LIMIT FAIL ($*)"
  exit 1
}

# ------------------------------------------------------- Tool settings ---
# Outside make the simulator's settings come from the tool include
for name in SIM_RUN SIM_NETLIST_FLAGS SIM_ACTIVITY SIM_RANDOM_START; do
  if [ -z "${!name:-}" ]; then
    value=$(make -s --no-print-directory -f tools/tools.mk \
      --eval "show-$name: ; @echo '\$($name)'" "show-$name") || fail "no $name in tools/tools.mk"
    printf -v "$name" '%s' "$value"
  fi
  [ -n "${!name}" ] || fail "$name is empty"
done

[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$DEF" ] || fail "no layout $DEF"
for corner in $CORNERS; do
  spef_name=SPEF_$corner
  [ -f "${!spef_name}" ] || fail "no $corner parasitics ${!spef_name}"
done
mkdir -p "$BUILD" || fail "cannot make $BUILD"

# Copies of the layout keep the runs on one netlist while the flow rebuilds
cp "$NETLIST" "$BUILD/final.v" && cp "$DEF" "$BUILD/final.def" || fail "cannot copy the layout"
NETLIST=$BUILD/final.v
DEF=$BUILD/final.def

# ------------------------------------------------------------ File list ---
# The final netlist with the kit's cell models, the memory models and the
# testbench, which takes its sizes from the package. Its own cell models
# serve the RTL only. The sources are copied as well, so that both runs of a
# test compile the same text.
bench=$("$PYTHON" -c '
import json
import sys
bench = json.load(open(sys.argv[1] + "/design.json"))["bench"]
for name in bench["files"]:
    if not name.startswith("tb/cells/"):
        print(name)
' "$SOURCES") || fail "design.json unreadable"
sources=""
for name in rtl/cal_pkg.sv $bench tb/power_window.sv; do
  mkdir -p "$BUILD/source/$(dirname "$name")" && cp "$SOURCES/$name" "$BUILD/source/$name" || fail "cannot copy $name"
  sources="$sources $BUILD/source/$name"
done
cells=$("$PYTHON" scripts/cell_models.py "$BUILD/cells") || fail "no cell models"
printf '%s\n' $sources "$NETLIST" $cells > "$BUILD/files.f"

# ----------------------------------------------------------- Simulation ---
# The netlist starts from random two-state values, as the gate-level sign-off
# runs do. An X start holds the division phase at X through reset.
start=${SIM_RANDOM_START//\{seed\}/$SEED}
start=${start//\{module\}/alkalurops_cal}

# The bench prints each window as FIGURE [bench_]TEST_from_ns and _to_ns
window_edge() {
  awk -v pattern="^FIGURE (bench_)?$1_$2_ns " '$0 ~ pattern {print $3}' "$3" | tail -1
}

# The first run checks the bench and finds the window it prints. The second
# repeats it and records activity within that window only.
simulate() {
  local test=$1
  local log=$BUILD/$test.log
  $SIM_RUN $SIM_NETLIST_FLAGS $start -f "$BUILD/files.f" --top alkalurops_cal_tb \
    --seed "$SEED" +test=$test $PERIOD > "$log" 2>&1
  local status=$?
  grep -q '^BENCH PASS' "$log" || fail "$test run does not pass on the netlist, see $log"
  [ $status -eq 0 ] || fail "$test run exited with $status, see $log"

  local from to
  from=$(window_edge "$test" from "$log")
  to=$(window_edge "$test" to "$log")
  [[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ ]] && [ "$to" -gt "$from" ] \
    || fail "$test run prints no window, see $log"

  local saif=$BUILD/$test.saif
  local activity=${SIM_ACTIVITY//\{file\}/$saif}
  activity=${activity//\{scope\}/alkalurops_cal_tb.dut}
  activity=${activity//\{from_ps\}/$((from * 1000))}
  rm -f "$saif"
  $SIM_RUN $SIM_NETLIST_FLAGS $start -f "$BUILD/files.f" --top alkalurops_cal_tb \
    --seed "$SEED" +test=$test $PERIOD +power_to_ps=$((to * 1000)) $activity > "$BUILD/$test.activity.log" 2>&1
  grep -q '^POWER window ends' "$BUILD/$test.activity.log" && [ -s "$saif" ] \
    || fail "$test activity run gave no activity, see $BUILD/$test.activity.log"
  "$PYTHON" scripts/saif_pins.py --netlist "$NETLIST" --scope alkalurops_cal_tb/dut \
    "$saif" "$BUILD/$test.pins.saif" || fail "$test activity not mapped to pins"
  echo "$test window $from to $to ns"
}

# The runs are single-threaded from a two-state start, so the two tests
# run side by side, each in its own process group. A failure or an interrupt
# stops the runs still going.
declare -A tests
stop_tests() {
  for pid in "${!tests[@]}"; do
    kill -- -"$pid" 2> /dev/null
  done
}
trap stop_tests EXIT
trap 'exit 1' INT TERM

set -m
for test in idle workload; do
  simulate $test > "$BUILD/$test.out" 2>&1 &
  tests[$!]=$test
done
while [ ${#tests[@]} -gt 0 ]; do
  wait -n -p done "${!tests[@]}"
  status=$?
  cat "$BUILD/${tests[$done]}.out"
  unset "tests[$done]"
  [ $status -eq 0 ] || exit 1
done
set +m

# ---------------------------------------------------------------- Power ---
# Both corners run at once on two threads each
for corner in $CORNERS; do
  spef_name=SPEF_$corner
  POWER_CORNER=$corner POWER_DEF=$DEF POWER_SPEF=${!spef_name} \
    POWER_SAIF="idle $BUILD/idle.pins.saif workload $BUILD/workload.pins.saif" \
    $OPENROAD -no_init -no_splash -threads 2 -exit scripts/power_report.tcl > "$BUILD/power_$corner.log" 2>&1 &
done
wait

declare -A ratio
for corner in $CORNERS; do
  log=$BUILD/power_$corner.log
  grep '^power_mw\|^power_report\|^note' "$log"
  idle=$(awk -v corner=$corner '$1 == "power_mw" && $2 == corner && $3 == "idle" {print $4}' "$log")
  full=$(awk -v corner=$corner '$1 == "power_mw" && $2 == corner && $3 == "workload" {print $4}' "$log")
  [ -n "$idle" ] && [ -n "$full" ] && ! grep -q '^power_report FAIL' "$log" \
    || fail "$corner power not reported, see $log"
  ratio[$corner]=$(awk -v idle="$idle" -v full="$full" 'BEGIN {if (full > 0) printf "%.2f", 100 * idle / full}')
  [ -n "${ratio[$corner]}" ] || fail "$corner full-load power is zero"
done

# ---------------------------------------------------------------- Result ---
# The limit binds at SS. TT is held to it as well, so that a miss at either
# corner shows in the exit status.
echo "run time $((SECONDS - started)) s"
status=0
for corner in $CORNERS; do
  if awk -v value="${ratio[$corner]}" -v limit=$LIMIT 'BEGIN {exit !(value <= limit)}'; then
    echo "idle_power_ratio_pct $corner ${ratio[$corner]} limit $LIMIT PASS"
  else
    echo "idle_power_ratio_pct $corner ${ratio[$corner]} limit $LIMIT FAIL"
    status=1
  fi
done
exit $status
