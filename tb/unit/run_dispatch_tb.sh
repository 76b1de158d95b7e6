#!/usr/bin/env bash
# Build and run the frame_control and dispatch unit testbenches with Verilator.
#
#   tb/unit/run_dispatch_tb.sh [bench ...]     benches: frame_control dispatch
#   With no bench named it runs dispatch; run_frame_control_tb.sh runs
#   frame_control, so that each is a CI step of its own.
#   BUILD_DIR overrides the build folder, and RTL_DIR points the benches at
#   another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/dispatch}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(dispatch)
fi

status=0
for bench in "${benches[@]}"; do
  case $bench in
    frame_control)
      sources=("$rtl"/frame_control.sv)
      ;;
    dispatch)
      sources=(
        "$rtl"/ossining_pkg.sv "$rtl"/clock_gate.sv "$rtl"/group_dispatch.sv "$rtl"/overlap_crossbar.sv "$rtl"/sram_1p512x64.sv
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        tb/unit/gate_check.sv
      )
      ;;
    *)
      echo "unknown bench $bench"
      exit 2
      ;;
  esac

  echo "== ${bench}_tb"
  obj=$build/$bench
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-BLKSEQ -Wno-PROCASSINIT +define+FUNCTIONAL \
    --top-module "${bench}_tb" --Mdir "$obj" -o "${bench}_tb" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "${sources[@]}" "tb/unit/${bench}_tb.sv" > "$obj.build.log" 2>&1; then
    grep -m 20 '%Error' "$obj.build.log" || tail -n 20 "$obj.build.log"
    status=1
    continue
  fi
  grep '%Warning' "$obj.build.log" | grep -v "$sram\|$cells" || true

  "$obj/${bench}_tb" | tee "$obj.run.log"
  # Verilator's closing report lines start with "- "
  if [ "$(grep -v '^- ' "$obj.run.log" | tail -n 1)" != "BENCH PASS" ]; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
