#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_ratio.sh  Idle to full-load standard-cell power ratio
# ----------------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${POWER_BUILD:-build/power}
NETLIST=${POWER_NETLIST:-build/pnr/final.v}
DEF=${POWER_DEF:-build/pnr/final.def}
SPEF_SS=${POWER_SPEF_SS:-build/pnr/final_ss.spef}
SPEF_TT=${POWER_SPEF_TT:-build/pnr/final_tt.spef}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
LIMIT=15

fail() {
  echo "idle_power_pct - limit $LIMIT FAIL ($*)"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
[ -n "${SIM_ACTIVITY:-}" ] || fail "SIM_ACTIVITY is not set"
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
[ -f "$DEF" ] || fail "no layout $DEF"
mkdir -p "$BUILD" || fail "cannot make $BUILD"

# ------------------------------------------------------------ File list ---
# The final netlist with the kit's cell models, the memory models and the
# testbench, which takes its sizes from the package. Its own cell models
# serve the RTL only.
bench=$("$PYTHON" -c '
import json
bench = json.load(open("design.json"))["bench"]
for name in bench["files"]:
    if not name.startswith("tb/cells/"):
        print(name)
') || fail "design.json unreadable"
cells=$("$PYTHON" scripts/cell_models.py "$BUILD/cells") || fail "no cell models"
printf '%s\n' rtl/cal_pkg.sv "$(realpath "$NETLIST")" $cells $bench tb/power_window.sv > "$BUILD/files.f"

# ----------------------------------------------------------- Simulation ---
# The first run checks the bench and finds the window it prints; the second
# records activity within that window only.
simulate() {
  local test=$1
  local log=$BUILD/$test.log
  $SIM_RUN ${SIM_NETLIST_FLAGS:-} -f "$BUILD/files.f" --top alkalurops_cal_tb --seed 1 \
    +test=$test > "$log" 2>&1
  local status=$?
  grep -q '^BENCH PASS' "$log" || fail "$test run does not pass on the netlist, see $log"
  [ $status -eq 0 ] || fail "$test run exited with $status, see $log"

  local from to
  from=$(awk -v name="FIGURE ${test}_from_ns" 'index($0, name) == 1 {print $4}' "$log" | tail -1)
  to=$(awk -v name="FIGURE ${test}_to_ns" 'index($0, name) == 1 {print $4}' "$log" | tail -1)
  [ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] || fail "$test run prints no window"

  local saif=$BUILD/$test.saif
  local activity=${SIM_ACTIVITY//\{file\}/$saif}
  activity=${activity//\{scope\}/alkalurops_cal_tb.dut}
  activity=${activity//\{from_ps\}/$((from * 1000))}
  rm -f "$saif"
  $SIM_RUN ${SIM_NETLIST_FLAGS:-} -f "$BUILD/files.f" --top alkalurops_cal_tb --seed 1 \
    +test=$test +power_to_ps=$((to * 1000)) $activity > "$BUILD/$test.activity.log" 2>&1
  grep -q '^POWER window ends' "$BUILD/$test.activity.log" && [ -s "$saif" ] \
    || fail "$test activity run gave no activity, see $BUILD/$test.activity.log"
  "$PYTHON" scripts/saif_pins.py --netlist "$NETLIST" --scope alkalurops_cal_tb/dut \
    "$saif" "$BUILD/$test.pins.saif" || fail "$test activity not mapped to pins"
  echo "$test window $from to $to ns"
}

simulate idle
simulate workload

# ---------------------------------------------------------------- Power ---
declare -A ratio
for corner in SS TT; do
  spef_name=SPEF_$corner
  log=$BUILD/power_$corner.log
  POWER_CORNER=$corner POWER_DEF=$DEF POWER_SPEF=${!spef_name} \
    POWER_SAIF="idle $BUILD/idle.pins.saif workload $BUILD/workload.pins.saif" \
    $OPENROAD -no_init -no_splash -threads 4 -exit scripts/power_report.tcl > "$log" 2>&1
  idle=$(awk -v corner=$corner '$1 == "power_mw" && $2 == corner && $3 == "idle" {print $4}' "$log")
  full=$(awk -v corner=$corner '$1 == "power_mw" && $2 == corner && $3 == "workload" {print $4}' "$log")
  [ -n "$idle" ] && [ -n "$full" ] || fail "$corner power not reported, see $log"
  grep '^power_mw\|^note' "$log"
  ratio[$corner]=$(awk -v idle="$idle" -v full="$full" 'BEGIN {if (full > 0) printf "%.2f", 100 * idle / full}')
  [ -n "${ratio[$corner]}" ] || fail "$corner full-load power is zero"
  echo "idle_power_pct $corner ${ratio[$corner]}"
done

# The slow corner binds, where leakage is the largest share of idle power
if awk -v value="${ratio[SS]}" -v limit=$LIMIT 'BEGIN {exit !(value <= limit)}'; then
  echo "idle_power_pct ${ratio[SS]} limit $LIMIT (SS; TT ${ratio[TT]}) PASS"
  exit 0
fi
echo "idle_power_pct ${ratio[SS]} limit $LIMIT (SS; TT ${ratio[TT]}) FAIL"
exit 1
