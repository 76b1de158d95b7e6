#!/usr/bin/env bash
# Build and run the port, writer, collector and lane clock unit testbenches with Verilator.
#
#   tb/unit/run_ports_tb.sh [bench ...]     benches: ports writer collector lane_clock
#   BUILD_DIR overrides the build folder, and RTL_DIR points the benches at
#   another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/ports}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(ports writer collector lane_clock)
fi

status=0
for bench in "${benches[@]}"; do
  case $bench in
    ports)
      sources=(
        "$rtl"/sync_2ff.sv "$rtl"/clock_mux.sv "$rtl"/sram_2p256x32.sv "$rtl"/sram_2p512x32.sv
        "$rtl"/cluster_fifo.sv "$rtl"/input_port.sv "$rtl"/point_fifo.sv "$rtl"/output_port.sv
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      )
      ;;
    writer)
      sources=("$rtl"/ossining_pkg.sv "$rtl"/clock_gate.sv "$rtl"/bank_writer.sv "$rtl"/config_regs.sv "$rtl"/status_regs.sv tb/unit/gate_check.sv)
      ;;
    collector)
      sources=("$rtl"/ossining_pkg.sv "$rtl"/output_collector.sv)
      ;;
    lane_clock)
      sources=(
        "$rtl"/ossining_pkg.sv "$rtl"/clock_gate.sv "$rtl"/lane_cost_row.sv "$rtl"/lane_auction.sv
        "$rtl"/lane_point_builder.sv "$rtl"/match_lane.sv tb/unit/gate_check.sv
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
  grep '%Warning' "$obj.build.log" | grep -v "$kit" || true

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
