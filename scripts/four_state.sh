#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh  Unknown control outputs after reset, from all-X
# ----------------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${FOUR_STATE_BUILD:-$ROOT/build/four_state}
NETLIST=${FOUR_STATE_NETLIST:-}
SEEDS=${FOUR_STATE_SEEDS:-1 2}
CYCLES=${FOUR_STATE_CYCLES:-4000}
SOURCES=${FOUR_STATE_SOURCES:-.}
PYTHON=${PYTHON:-python3}

fail() {
  echo "four_state_unknown - limit 0 FAIL ($*)"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
mkdir -p "$BUILD" || fail "cannot make $BUILD"

# ------------------------------------------------------------ File list ---
# RTL with the testbench's cell and memory models, or a netlist with the
# kit's cell models in place of the RTL
if [ -z "$NETLIST" ]; then
  design=$(cd "$ROOT/$SOURCES" && "$PYTHON" -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
for name in design["files"] + bench["files"]:
    if not name.endswith(bench["top"] + ".sv"):
        print(name)
') || fail "design.json unreadable"
  files=$(for name in $design; do echo "$ROOT/$SOURCES/$name"; done)
  label=rtl
  flags=
else
  [ -f "$NETLIST" ] || fail "no netlist $NETLIST"
  cells=$("$PYTHON" "$ROOT/scripts/cell_models.py" "$BUILD/cells") || fail "no cell models"
  files=$(echo "$(realpath "$NETLIST")"; echo "$cells"; ls "$ROOT/$SOURCES"/macros/*.sv)
  label=netlist
  flags=${SIM_NETLIST_FLAGS:-}
fi
printf '%s\n' $files "$ROOT/$SOURCES/tb/four_state_tb.sv" > "$BUILD/$label.f"

# ----------------------------------------------------------------- Runs ---
# Each seed runs once with valid low and once with random valid
unknown=0
runs=0
for seed in $SEEDS; do
  for valid in low random; do
    log=$BUILD/$label.seed$seed.$valid.log
    $SIM_RUN $flags -f "$BUILD/$label.f" --top four_state_tb --seed "$seed" \
      +valid=$valid +cycles=$CYCLES > "$log" 2>&1
    status=$?
    line=$(grep -E '^FOUR_STATE checks [0-9]+ unknown [0-9]+' "$log" | tail -1)
    [ -n "$line" ] || fail "seed $seed, valid $valid: no result, see $log"
    count=$(echo "$line" | awk '{print $5}')
    checks=$(echo "$line" | awk '{print $3}')
    [ "$checks" -gt 0 ] || fail "seed $seed, valid $valid: nothing checked"
    if [ "$status" -ne 0 ] && [ "$count" -eq 0 ]; then
      fail "seed $seed, valid $valid: simulator exit $status, see $log"
    fi
    echo "$label seed $seed valid $valid: $line"
    unknown=$((unknown + count))
    runs=$((runs + 1))
  done
done

if [ "$unknown" -eq 0 ]; then
  echo "four_state_unknown 0 limit 0 runs $runs $label PASS"
  exit 0
fi
echo "four_state_unknown $unknown limit 0 runs $runs $label FAIL"
exit 1
