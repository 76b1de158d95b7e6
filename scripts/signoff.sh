#!/bin/bash
# Own checks of the routed chip, then its whole sign-off run; fails when any fails
set -uo pipefail
cd "$(dirname "$0")/.."

level=ossining_chip
dir=build/chip
benches=tests/gate
chains=$dir/final_scan_chains.txt
mkdir -p $dir/logs
failed=()

check() {
  local name=$1
  shift
  local log=$dir/logs/own_$name.log
  if "$@" >"$log" 2>&1; then
    echo "PASS $level $name"
  else
    echo "FAIL $level $name, last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed+=("$name")
  fi
}

# Sign-off in every mode and corner runs beside the own checks; SIGNOFF_FLAGS
# may add --record
signoff_log=$dir/logs/own_signoff.log
signoff run signoff/$level.toml --out build/signoff/$level ${SIGNOFF_FLAGS:-} >"$signoff_log" 2>&1 &
signoff_pid=$!

openroad_check() {
  CHIP_DIR=$dir ODB=$dir/final.odb CHAINS=$chains PLACED_ODB=$dir/placed.odb \
    openroad -no_init -no_splash -threads 4 -exit "$1"
}

# Clock trees, hold buffers, scan wiring, signal layers and shift IR drop on the routed database
check clocks openroad_check scripts/check_clocks.tcl
check scan_routed openroad_check scripts/check_scan_routed.tcl
check top_layer openroad_check scripts/check_top_layer.tcl
check ir_shift openroad_check scripts/ir_shift.tcl

# Rule TM2.bR on the final GDS, which sign-off's drc leaves out
check topmetal2 python3 scripts/check_topmetal2_space.py $dir/final.gds --top $level

# Gate-level simulations of the final netlist
# The negative runs plant a stuck SRAM read bit and a broken chain, and pass
# only when the bench reports exactly that fault.
for test in scan reset bist bist-fault scan-break; do
  check "gate_${test/-/_}" env SCAN_CHAINS=$chains GATE_BENCH_DIR=$benches GATE_BUILD=build/gate/$test \
    bash scripts/gate_sim.sh "$test" $dir/final.v
done

if wait $signoff_pid; then
  echo "PASS $level signoff"
else
  echo "FAIL $level signoff, last lines of $signoff_log:"
  tail -n 15 "$signoff_log" | sed 's/^/    /'
  failed+=(signoff)
fi

echo "$level own checks and sign-off: ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
