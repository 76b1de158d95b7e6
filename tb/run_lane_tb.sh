#!/bin/bash
# Build and run the match_lane unit testbench
#
#   tb/run_lane_tb.sh [seed]
#   BUILD_DIR and JOBS override the build folder and the compile jobs.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/lane}
mkdir -p "$build"
seed=${1:-1}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=(
  rtl/ossining_pkg.sv
  rtl/clock_gate.sv
  rtl/lane_cost_row.sv
  rtl/lane_auction.sv
  rtl/lane_point_builder.sv
  rtl/match_lane.sv
)

verilator --binary --timing --assert -j "${JOBS:-4}" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module lane_tb --Mdir "$build/obj" -o lane_tb \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "${rtl[@]}" tb/lane_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

"$build/obj/lane_tb" "+verilator+seed+$seed" | tee "$build/run.log"
test "$(grep -v '^- ' "$build/run.log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS"
