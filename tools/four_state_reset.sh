#!/bin/sh
set -u
cd "$(dirname "$0")/.."

kind=${1:-}
name=${2:-}
if [ $# -lt 3 ] || { [ "$kind" != rtl ] && [ "$kind" != netlist ]; }; then
  echo "FAIL four_state: usage: tools/four_state_reset.sh rtl|netlist NAME FILE..."
  exit 1
fi
shift 2

check=four_state_$name
out=build/checks/four_state/$name
threads=2
time_limit=900
models=${MACRO_MODELS:-model/macros/fakeram_256x64.sv model/macros/fakeregfile_64x64.sv}
mkdir -p "$out"

fail() {
  echo "FAIL $check: $*"
  exit 1
}

command -v poppy > /dev/null || fail "cannot run: poppy is not on the path"
for source in "$@" $models; do
  [ -s "$source" ] || fail "cannot run: no file $source"
done

# MODELS
# The RTL runs without its concurrent assertions, because they fire on the unknown
# start state before the resets take effect.
if [ "$kind" = rtl ]; then
  set -- --no-assert model/cells/ICGx1_ASAP7_75t_R.sv "$@"
else
  checks/cell_models.sh build/checks/cells > "$out/cells.log" 2>&1 || fail "cannot run: $(tail -n 1 "$out/cells.log")"
  set -- -nospecify -f build/checks/cells/cells.f "$@"
fi

# SIMULATION
timeout "$time_limit" poppy sim "$@" $models \
  checks/four_state_reset_tb.sv --top four_state_reset_tb --timescale 1ns/1ps \
  --seed 1 --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?

[ $status -eq 124 ] && fail "timed out after $time_limit s, see $out/sim.log"
grep -E '^(unknown|note):' "$out/sim.log"
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case "$verdict" in
  "FOUR_STATE PASS"*)
    [ $status -eq 0 ] || fail "the simulator exited with $status, see $out/sim.log"
    echo "PASS $check:${verdict#FOUR_STATE PASS:}" ;;
  "FOUR_STATE FAIL"*)
    fail "${verdict#FOUR_STATE FAIL: }, see $out/sim.log" ;;
  *)
    tail -n 5 "$out/sim.log"
    fail "cannot run: no verdict in $out/sim.log (exit $status)" ;;
esac
