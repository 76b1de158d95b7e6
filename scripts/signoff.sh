#!/bin/bash
# Own checks of the routed chip, then the whole sign-off run; fails when any fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/chip/logs
failed=()

check() {
  local name=$1
  shift
  local log=build/chip/logs/own_$name.log
  if "$@" >"$log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name, last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed+=("$name")
  fi
}

# Sign-off in every mode and corner runs beside the own checks; SIGNOFF_FLAGS
# may add --record
signoff_log=build/chip/logs/own_signoff.log
signoff run signoff/ossining_chip.toml --out build/signoff/ossining_chip ${SIGNOFF_FLAGS:-} >"$signoff_log" 2>&1 &
signoff_pid=$!

openroad_check() {
  ODB=build/chip/final.odb CHAINS=build/chip/final_scan_chains.txt openroad -no_init -no_splash -threads 4 -exit "$1"
}

# Clock trees, hold buffers, scan wiring, signal layers and shift IR drop on the routed database
check clocks openroad_check scripts/check_clocks.tcl
check scan_routed openroad_check scripts/check_scan_routed.tcl
check top_layer openroad_check scripts/check_top_layer.tcl
check ir_shift openroad_check scripts/ir_shift.tcl

# Gate-level simulations of the final netlist
# The negative runs plant a stuck SRAM read bit and a broken chain, and pass
# only when the bench reports exactly that fault.
for test in scan reset bist bist-fault scan-break; do
  check "gate_${test/-/_}" env SCAN_CHAINS=build/chip/final_scan_chains.txt bash scripts/gate_sim.sh "$test" build/chip/final.v
done

if wait $signoff_pid; then
  echo "PASS signoff"
else
  echo "FAIL signoff, last lines of $signoff_log:"
  tail -n 15 "$signoff_log" | sed 's/^/    /'
  failed+=(signoff)
fi

echo "own checks and sign-off: ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
