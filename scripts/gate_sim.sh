#!/bin/bash
# Gate-level simulation of the chip netlist: scripts/gate_sim.sh scan|reset|bist|bist-fault|scan-break [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:-}
netlist=${2:-build/chip/final.v}
case $test in
  scan | reset | bist | bist-fault | scan-break) ;;
  *)
    echo "usage: scripts/gate_sim.sh scan|reset|bist|bist-fault|scan-break [NETLIST]" >&2
    exit 2
    ;;
esac

# The negative runs use the scan and BIST benches on a planted fault. They
# pass only when the bench reports exactly that fault.
bench=${test%-*}
bench_name=${bench^^}
name=${test^^}
build=${GATE_BUILD:-build/gate/$test}
chains=${SCAN_CHAINS:-build/chip/scan_chains.txt}
seed=${SEED:-1}
limit=${GATE_TIMEOUT:-600}
benches=${GATE_BENCH_DIR:-tests/gate}
start=$SECONDS

fail() {
  echo "GATE $name FAIL: $* ($((SECONDS - start)) s)"
  exit 1
}

case $build in
  *..*) fail "build folder $build is not under build/gate" ;;
  build/gate/?*) ;;
  *) fail "build folder $build is not under build/gate" ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$build"
mkdir -p "$build"

# Scan input tied low in the middle of chain 3
break_chain=3
broken=""
if [ "$test" = scan-break ]; then
  [ -f "$chains" ] || fail "no chain file $chains"
  broken=$(awk -v chain=$break_chain '$1 == chain && $4 != "pad" && $3 !~ /^u_scan_lockup/ {name[n++] = $3} END {if (n) print name[int(n / 2)]}' "$chains")
  [ -n "$broken" ] || fail "no flop of chain $break_chain in $chains"
fi

# Netlist and models
python3 tests/gate/prepare.py netlist "$netlist" "$build/netlist.v" ${broken:+--tie-scan-input "$broken"} > "$build/prepare.log" 2>&1 ||
  fail "$(tail -n 1 "$build/prepare.log")"
models=${GATE_MODELS:-$build/models}
if [ -z "${GATE_MODELS:-}" ]; then
  python3 tests/gate/prepare.py models "$models" $(cat "$build/netlist.v.macros") >> "$build/prepare.log" 2>&1 ||
    fail "$(tail -n 1 "$build/prepare.log")"
fi
[ -f "$models/files.txt" ] || fail "no model list $models/files.txt"

# Chain order
if [ "$bench" = scan ]; then
  [ -f "$chains" ] || fail "no chain file $chains"
  python3 tests/gate/prepare.py chains "$chains" "$build/netlist.v" "$build/chains.svh" >> "$build/prepare.log" 2>&1 ||
    fail "$(tail -n 1 "$build/prepare.log")"
fi

# Build
defines=-DFUNCTIONAL
[ "$test" = bist-fault ] && defines="$defines -DSTUCK_READ_BIT"
timeout "$limit" iverilog -g2012 $defines -s "${bench}_tb" -I "$build" -o "$build/sim.vvp" \
  $(sed "s|^|$models/|" "$models/files.txt") "$build/netlist.v" "$benches/${bench}_tb.sv" > "$build/build.log" 2>&1 ||
  fail "Icarus build, $(grep -m 1 -i 'error' "$build/build.log" || tail -n 1 "$build/build.log")"

# Run
echo "gate $test: $netlist, seed $seed, log $build/run.log"
timeout "$limit" vvp -n "$build/sim.vvp" "+seed=$seed" > "$build/run.log" 2>&1
status=$?
grep -v '\$finish called' "$build/run.log" | grep -v "^GATE $bench_name " | head -n 40
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -ne 0 ] && fail "vvp exit status $status"
summary=$(grep "^GATE $bench_name \(PASS\|FAIL\)" "$build/run.log" | tail -n 1)
[ -n "$summary" ] || fail "no result line in $build/run.log"

# Front bank q2 is fail bit 2, so done and that bit alone give 4004
if [ "$test" = bist-fault ]; then
  echo "bench: $summary"
  [[ "$summary" == "GATE BIST FAIL: MBIST_STATUS 4004,"* ]] ||
    fail "the stuck bit of front bank q2 should give MBIST_STATUS 4004"
  echo "GATE $name PASS: BIST reported front bank q2 alone through the TAP ($((SECONDS - start)) s)"
  exit 0
fi

# Chain 3 must lose its marker and every other chain must stay clean
if [ "$test" = scan-break ]; then
  echo "bench: $summary"
  [[ "$summary" == "GATE SCAN FAIL: 1 chain errors"* ]] || fail "expected exactly one failing chain"
  grep -q "^chain $break_chain: .* marker out never" "$build/run.log" || fail "chain $break_chain still passes its marker"
  clean=$(grep -c "^chain [0-9]: .* 0 bit errors at the pin, 0 cell errors" "$build/run.log")
  [ "$clean" -eq 7 ] || fail "$clean chains clean, expected 7"
  echo "GATE $name PASS: chain $break_chain fails with the scan input of $broken tied low, the other 7 shift clean ($((SECONDS - start)) s)"
  exit 0
fi

if [[ "$summary" == "GATE $name PASS"* ]]; then
  grep -q 'ERROR' "$build/run.log" && fail "a PASS line with errors in $build/run.log"
  echo "$summary ($((SECONDS - start)) s)"
  exit 0
fi
echo "GATE $name FAIL ($((SECONDS - start)) s)"
exit 1
