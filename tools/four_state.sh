#!/bin/sh
# ----------------------------------------------------------------------------
# four_state.sh : four-state reset check of the RTL in Poppy
# ----------------------------------------------------------------------------
# Usage: tools/four_state.sh [--break]
# With --break, the RTL of the APB registers is replaced by a copy whose
# pready register has no reset, and the check must fail. FOUR_STATE_SOURCES
# names a folder with rtl/, sim/ and tb/ to read instead of the checkout
# (build/eco/src for the revision).

set -u
cd "$(dirname "$0")/.."

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
src=${FOUR_STATE_SOURCES:-.}
work=build/scan/four_state${FOUR_STATE_SOURCES:+_$(basename "$(dirname "$src")")}
rm -rf "$work"
mkdir -p "$work"

# Broken copy
registers=$src/rtl/mxu_apb_regs.sv
if [ "${1:-}" = "--break" ]; then
  registers=$work/mxu_apb_regs.sv
  grep -v "pready_q   <= 1'b0;" "$src/rtl/mxu_apb_regs.sv" > "$registers"
  if [ $(($(wc -l < "$src/rtl/mxu_apb_regs.sv") - $(wc -l < "$registers"))) -ne 1 ]; then
    echo "FOUR-STATE FAIL  pready reset line not found once"
    exit 1
  fi
  echo "broken  $registers has no reset of pready_q"
fi

# File list
{
  echo "$src/rtl/mxu_pkg.sv"
  ls "$src"/rtl/*.sv | grep -v -e '/rtl/mxu_pkg.sv$' -e '/rtl/mxu_apb_regs.sv$'
  echo "$registers"
  ls "$src"/sim/*.sv
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "$src/tb/tb_four_state.sv"
} > "$work/files.f"

for file in $(cat "$work/files.f"); do
  if [ ! -s "$file" ]; then
    echo "FOUR-STATE FAIL  missing $file"
    exit 1
  fi
done

# Run
poppy sim -f "$work/files.f" --top tb_four_state -nospecify --threads 2 --build-threads 2 \
  --seed 1 > "$work/sim.log" 2>&1
status=$?
grep -E "^(X/Z|FOUR-STATE)" "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "FOUR-STATE PASS" "$work/sim.log"; then
  grep -q "FOUR-STATE" "$work/sim.log" || tail -20 "$work/sim.log"
  echo "FOUR-STATE FAIL  exit $status, see $work/sim.log"
  exit 1
fi
