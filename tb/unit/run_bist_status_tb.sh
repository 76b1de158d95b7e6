#!/usr/bin/env bash
# Run the BIST status handshake testbench with Verilator.
# RTL_DIR points the bench at another copy of rtl/, and extra arguments go
# to the simulation (for example +verilator+seed+3).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY \
  --top-module bist_status_tb --Mdir "$work/obj" -o bist_status_tb \
  "$root/tb/unit/bist_status_tb.sv" "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" "$rtl/reset_ctrl.sv" \
  "$rtl/mbist_controller.sv" "$rtl/jtag_tap.sv" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  echo "BENCH FAIL"
  exit 1
fi
grep '%Warning' "$work/build.log" || true

"$work/obj/bist_status_tb" "$@" | tee "$work/run.log"
# Verilator's closing report lines start with "- "
if [ "$(grep -v '^- ' "$work/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  exit 1
fi
