#!/bin/bash
# Build the top-level testbench with Verilator and run each plusargs entry of design.json
#
#   tb/run_bench.sh              build, then every run
#   tb/run_bench.sh test=resets  build, then the runs whose name contains the word
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"
threads=4

field() {
  python3 -c "import json, sys; print('\n'.join(eval('json.load(open(\"design.json\"))' + sys.argv[1])))" "$1"
}

# Kit models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in $(field '["macros"]'); do
  models+=("$sram/$macro.v")
done
models+=("$sram"/*_core_behavioral*.v)
models+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
models+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
models+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")

mapfile -t rtl < <(field '["files"]')
mapfile -t bench < <(field '["bench"]["files"]')
mapfile -t runs < <(field '["bench"]["plusargs"]')
top=$(field '["bench"]["top"]' 2>/dev/null || true)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  +define+FUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "${top:-ossining_tb}" --Mdir "$build/obj" -o bench -Irtl \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

# Runs
failed=0
total=0
for entry in "${runs[@]}"; do
  read -r -a args <<< "$entry"
  name=$(IFS=,; echo "${args[*]#+}")
  if [ $# -gt 0 ] && [[ "$name" != *"$1"* ]]; then
    continue
  fi
  log=$build/run.$name.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "${args[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(python3 -c "import time; print(f'{time.time() - $start:.1f}')")
  total=$(python3 -c "print(f'{$total + $seconds:.1f}')")
  verdict=$(grep -v '^FIGURE \|^- ' "$log" | grep -v '^\s*$' | tail -1)
  figure=$(grep '^FIGURE ' "$log" || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    printf '%-28s pass  %6.1f s  %s\n' "$name" "$seconds" "$figure"
  else
    printf '%-28s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log" || echo "$verdict")"
    failed=1
  fi
done
echo "total $total s"
exit $failed
