#!/usr/bin/env bash
# Run the TAP and BIST unit testbenches with Icarus.
# RTL_DIR points the benches at another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
bench=$root/tb/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0

# TAP
iverilog -g2012 -o "$work/tap.vvp" -s tap_tb \
  "$bench/tap_tb.sv" "$rtl/jtag_tap.sv" "$rtl/sync_2ff.sv" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
  2> >(grep -v "ifnone" >&2)
vvp -n "$work/tap.vvp" | tee "$work/tap.log"
if ! tail -n 2 "$work/tap.log" | grep -q "BENCH PASS"; then
  status=1
fi

# BIST on the kit's SRAM models
iverilog -g2012 -DFUNCTIONAL -o "$work/mbist.vvp" -s mbist_tb \
  "$bench/mbist_tb.sv" "$rtl/mbist_controller.sv" "$rtl/jtag_tap.sv" "$rtl/sync_2ff.sv" \
  "$rtl/sram_1p512x64.sv" "$rtl/sram_2p256x32.sv" "$rtl/sram_2p512x32.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
  2> >(grep -v -e "timescale" -e "ifnone" >&2)
vvp -n "$work/mbist.vvp" | tee "$work/mbist.log"
if ! tail -n 2 "$work/mbist.log" | grep -q "BENCH PASS"; then
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
