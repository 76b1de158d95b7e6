#!/usr/bin/env bash
# Run the status counter unit testbench with Icarus.
# RTL_DIR points the bench at another copy of rtl/.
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
