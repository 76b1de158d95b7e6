#!/usr/bin/env bash
# Run the status counter unit testbench with Icarus, then the top-level config
# run with the meet probe bound into the chip's status_regs (Verilator).
# RTL_DIR points both at another copy of rtl/; BUILD_DIR and JOBS set the
# top-level build folder and its compile jobs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

iverilog -g2012 -o "$work/status_counters.vvp" -s status_counters_tb \
  "$root/tb/unit/status_counters_tb.sv" "$rtl/clock_gate.sv" "$rtl/status_regs.sv" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
  2> >(grep -v "ifnone" >&2)
vvp -n "$work/status_counters.vvp" | tee "$work/run.log"
if ! tail -n 2 "$work/run.log" | grep -q "BENCH PASS"; then
  exit 1
fi

# Top-level config run with the probe
cd "$root"
build=${BUILD_DIR:-build/status_counters}
mkdir -p "$build"

design() {
  python3 -c "import json, sys; value = eval('json.load(open(\"design.json\"))' + sys.argv[1]); print('\n'.join(value) if isinstance(value, list) else value)" "$1"
}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(design '["macros"]'); do
  models+=("$sram/$macro.v")
done
models+=("$sram"/*_core_behavioral*.v "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
models+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
chip=()
for file in $(design '["files"]'); do
  chip+=("$rtl/$(basename "$file")")
done

verilator --binary --timing -j "${JOBS:-4}" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  +define+FUNCTIONAL -DUNIT_DELAY= +define+MEET_PROBE --x-initial unique --x-assign unique \
  --top-module ossining_tb --Mdir "$build/obj" -o bench -I"$rtl" \
  "${models[@]}" "${chip[@]}" tb/ossining_tb.sv tb/unit/status_counters_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

"$build/obj/bench" +verilator+seed+1 +test=config "+period_ns=$(design '["clocks"][0]["period_ns"]')" > "$build/run.log" 2>&1 || true
grep 'met an event\|meets not checked\|ERROR' "$build/run.log" || true
if grep -q 'meets not checked' "$build/run.log" || ! grep -q 'met an event' "$build/run.log"; then
  echo "top-level config run: the meet probe was not bound"
  exit 1
fi
test "$(grep -v '^- ' "$build/run.log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS"
