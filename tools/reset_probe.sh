#!/bin/bash
# The reset_core probe "backdoor registers written while a command waits" at both
# clocks of revision B's RTL, in the simulator: the acknowledge time of its register
# write against the bench's bound, a stimulus that raises the command during the
# reset, and the fault that only this probe catches. Run make revb-sources first.
set -u
cd "$(dirname "$0")/.."

source_dir=build/revb
out=build/ade_1g/reset_probe
cases=tests/cases/reset_probe
fault=tests/cases/faults/backdoor_write_while_waiting.patch
for item in rtl tb model design.json; do
  [ -e "$source_dir/$item" ] || { echo "FAIL reset_probe: $source_dir/$item missing, run make revb-sources"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# VARIANTS
# Each is a copy of revision B's sources with the acknowledge time printed.
make_variant() {
  local name=$1; shift
  mkdir -p "$out/$name"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/model" "$out/$name/"
  for patch in "$cases/margin_note.patch" "$@"; do
    patch -s -p1 -d "$out/$name" < "$patch" || { echo "FAIL reset_probe: $patch does not apply to $name"; exit 1; }
  done
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace(sys.argv[2] + "/", sys.argv[3] + "/"))' \
    "$source_dir/design.json" "$source_dir" "$out/$name" > "$out/$name/files.f"
}

make_variant released
make_variant command_during_reset "$cases/command_during_reset.patch"
make_variant released_fault "$fault"
make_variant probe_removed_fault "$cases/probe_removed.patch" "$fault"

# RUNS
period_850=$(python3 -c 'import json; print(json.load(open("build/revb/design.json"))["clocks"][0]["period_ns"])')
status=0
run() {
  local name=$1 period=$2 log="$out/$1/reset_core_$2.log"
  poppy sim -j 2 -f "$out/$name/files.f" --top ade_tb --timescale 1ns/1ps -I "$out/$name/tb" \
    +test=reset_core +period_ns="$period" > "$log" 2>&1
  echo "$log"
}

expect() {
  local label=$1 log=$2 verdict=$3 errors=$4
  local seen_verdict seen_errors acks
  seen_verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1)
  seen_errors=$(grep '^ERROR' "$log" | sed 's/^ERROR [0-9.]* ns cycle [0-9]*: //' | \
    sed -E 's/register (0[4-6]) reads .*/register \1 mismatch/; s/acknowledged [0-9.]+ ns after/acknowledged after/; s/: [0-9a-f]+, expected .*//' | sort -u | paste -sd ';')
  made=$(sed -n "s/.*MADE register .* written at the core \([0-9.]*\) ns after the reset, command sent 0, sweep done 0/\1/p" "$log" | paste -sd " ")
  acks=$(sed -n 's/.*MARGIN write acknowledged \([0-9.]*\) ns after the reset, bound \([0-9.]*\) ns/\1/p' "$log" | paste -sd ' ')
  bound=$(sed -n 's/.*MARGIN .* bound \([0-9.]*\) ns/\1/p' "$log" | head -1)
  if [ "$seen_verdict" = "BENCH $verdict" ] && [ "$seen_errors" = "$errors" ]; then
    echo "PASS reset_probe: $label: $seen_verdict, written while the command waits at ${made:-none} ns, acknowledged at ${acks:-none} ns against ${bound:-no} ns"
  else
    echo "FAIL reset_probe: $label: ${seen_verdict:-no verdict} with errors '${seen_errors}', expected BENCH $verdict with '${errors}'"
    status=1
  fi
}

late="backdoor register write acknowledged after the reset, too late to meet the header sweep"
caught="backdoor header read bank 0 address 00;register 04 mismatch;register 05 mismatch;register 06 mismatch"
expect "released bench, 850 MHz" "$(run released "$period_850")" PASS ""
expect "released bench, 1.0 GHz" "$(run released 1.0)" FAIL "$late"
expect "command during the reset, 850 MHz" "$(run command_during_reset "$period_850")" PASS ""
expect "command during the reset, 1.0 GHz" "$(run command_during_reset 1.0)" FAIL "$late"
expect "fault, released bench, 850 MHz" "$(run released_fault "$period_850")" FAIL "$caught"
expect "fault, released bench, 1.0 GHz" "$(run released_fault 1.0)" FAIL "backdoor header read bank 0 address 00;$late;register 04 mismatch;register 05 mismatch;register 06 mismatch"
expect "fault, probe removed, 850 MHz" "$(run probe_removed_fault "$period_850")" PASS ""
expect "fault, probe removed, 1.0 GHz" "$(run probe_removed_fault 1.0)" PASS ""

# PERIOD SWEEP
# The released bench's latest acknowledge against the bound, from 1.0 ns to 850 MHz
for period in 1.0 1.05 1.08 1.1 1.12 1.13 1.15 "$period_850"; do
  log=$(run released "$period")
  latest=$(sed -n 's/.*MARGIN write acknowledged \([0-9.]*\) ns after the reset.*/\1/p' "$log" | sort -n | tail -1)
  bound=$(sed -n 's/.*MARGIN .* bound \([0-9.]*\) ns/\1/p' "$log" | head -1)
  echo "sweep reset_probe: period $period ns: $(grep -o '^BENCH [A-Z]*' "$log" | tail -1), latest acknowledge ${latest:-none} ns, bound ${bound:-none} ns"
  [ -n "$latest" ] && [ -n "$bound" ] || { echo "FAIL reset_probe: no acknowledge time at period $period ns"; status=1; }
done
exit $status
