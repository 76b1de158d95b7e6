#!/usr/bin/env bash
# Lint the RTL with Verilator and elaborate it in yosys (read_slang), top ossining_chip.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
sram_cores=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# Package first, then every other unit
rtl=(rtl/ossining_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/ossining_pkg.sv ]; then
    rtl+=("$file")
  fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Verilator
# Pad pins are inout in the kit's models, so an input port wired to one is
# reported as ASSIGNIN although nothing drives it. The pads' supply pins stay
# open for the power grid.
echo "== verilator"
cat > "$scratch/waivers.vlt" <<VLT
\`verilator_config
lint_off -rule PINMISSING -file "*rtl/ossining_chip.sv"
lint_off -file "$kit/*"
VLT

if ! verilator --lint-only -Wall -Wno-fatal -Wno-ASSIGNIN -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module ossining_chip +define+FUNCTIONAL \
  "$scratch/waivers.vlt" "${rtl[@]}" "${macros[@]}" "${sram_cores[@]}" \
  -v "${cell_models[0]}" -v "${cell_models[1]}" -v "${cell_models[2]}"; then
  echo "LINT FAIL"
  exit 1
fi

# Yosys
# The cell models hold UDP instances that read_verilog cannot parse, so the
# cells come from their Liberty view. Kit cells and macros are black boxes.
# Concurrent assertions are for simulation and are skipped here.
echo "== yosys read_slang"
if ! yosys -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_verilog -lib ${cell_models[2]}
  read_verilog -lib -DFUNCTIONAL ${macros[*]}
  read_slang --ignore-assertions ${rtl[*]}
  hierarchy -check -top ossining_chip
  stat
" > "$scratch/yosys.log" 2>&1; then
  grep -E -B2 -A4 "error|ERROR" "$scratch/yosys.log" | head -n 60
  echo "LINT FAIL"
  exit 1
fi
sed -n '/Printing statistics/,/^End of script/p' "$scratch/yosys.log"

echo "LINT PASS"
