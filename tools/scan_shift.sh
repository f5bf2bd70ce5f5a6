#!/bin/sh
set -u
cd "$(dirname "$0")/.."

name=${1:-}
netlist=${2:-}
chains=${3:-}
if [ $# -ne 3 ]; then
  echo "FAIL scan_shift: usage: tools/scan_shift.sh NAME NETLIST CHAIN_FILE"
  exit 1
fi

check=scan_shift_$name
out=build/checks/scan_shift/$name
threads=2
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}
models=${MACRO_MODELS:-model/macros/fakeram_256x64.sv model/macros/fakeregfile_64x64.sv}
mkdir -p "$out"

fail() {
  echo "FAIL $check: $*"
  exit 1
}

command -v poppy > /dev/null || fail "cannot run: poppy is not on the path"
for source in "$netlist" "$chains" $models; do
  [ -s "$source" ] || fail "cannot run: no file $source"
done

# CHAIN FILE
# Lines are CHAIN POSITION INSTANCE, position 0 next to scan_in. Every chain from 0 to
# 15 must be there, with its positions numbered from 0 without a gap.
awk -v lengths="$out/lengths.txt" -v names="$out/chain_flops.txt" '
  NF == 0 { next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 > 15 {
    print "line " NR " is not CHAIN POSITION INSTANCE: " $0; bad = 1; exit
  }
  ($1 SUBSEP $2) in seen { print "line " NR " repeats chain " $1 " position " $2; bad = 1; exit }
  {
    seen[$1, $2] = 1
    count[$1]++
    if ($2 + 1 > size[$1]) size[$1] = $2 + 1
    instance = $3
    gsub(/\\/, "", instance)
    print instance > names
  }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) {
      if (count[chain] == 0) { print "chain " chain " has no flops"; exit 1 }
      if (count[chain] != size[chain]) { print "chain " chain " has gaps in its positions"; exit 1 }
      printf "+length%d=%d\n", chain, count[chain] > lengths
    }
  }' "$chains" > "$out/chain_file.txt" || fail "$(head -n 1 "$out/chain_file.txt") in $chains"

# FLOPS OF THE NETLIST
awk '$1 ~ /^SDFH/ { name = $2; sub(/^\\/, "", name); gsub(/\\/, "", name); print name }' "$netlist" \
  | sort > "$out/netlist_flops.txt"
sort "$out/chain_flops.txt" | uniq -d > "$out/repeated.txt"
[ -s "$out/repeated.txt" ] && fail "$(wc -l < "$out/repeated.txt") instances stand twice in $chains, such as $(head -n 1 "$out/repeated.txt")"
sort "$out/chain_flops.txt" | comm -23 - "$out/netlist_flops.txt" > "$out/missing.txt"
[ -s "$out/missing.txt" ] && fail "$(wc -l < "$out/missing.txt") instances of $chains are no scan flops of $netlist, such as $(head -n 1 "$out/missing.txt")"
echo "note: $(wc -l < "$out/chain_flops.txt") of $(wc -l < "$out/netlist_flops.txt") scan flops of the netlist are in the chain file"

# MODELS
checks/cell_models.sh build/checks/cells > "$out/cells.log" 2>&1 || fail "cannot run: $(tail -n 1 "$out/cells.log")"

# SIMULATION
timeout "$time_limit" poppy sim -nospecify -f build/checks/cells/cells.f "$netlist" \
  $models checks/scan_shift_tb.sv \
  --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads "$threads" --build-threads "$threads" \
  $(cat "$out/lengths.txt") > "$out/sim.log" 2>&1
status=$?

[ $status -eq 124 ] && fail "timed out after $time_limit s, see $out/sim.log"
grep -E '^chain [0-9]+:' "$out/sim.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case "$verdict" in
  "SCAN PASS"*)
    [ $status -eq 0 ] || fail "the simulator exited with $status, see $out/sim.log"
    echo "PASS $check:${verdict#SCAN PASS:}" ;;
  "SCAN FAIL"*)
    fail "${verdict#SCAN FAIL: }, see $out/sim.log" ;;
  *)
    tail -n 5 "$out/sim.log"
    fail "cannot run: no verdict in $out/sim.log (exit $status)" ;;
esac
