#!/bin/sh
# ----------------------------------------------------------------------------
# scan_shift.sh : shift test of the routed scan chains
# ----------------------------------------------------------------------------
# Usage: checks/scan_shift.sh [--break CHAIN] [band|top ...]
# With --break, the first SI of that chain is tied low in the netlist copy
# and the test must fail.

set -u
cd "$(dirname "$0")/.."

broken=
if [ "${1:-}" = "--break" ]; then
  broken=$2
  shift 2
fi
levels=${*:-band top}

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
scratch=build/scan
status=0
mkdir -p "$scratch"

# Inputs
need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL  missing input $file"
      exit 1
    fi
  done
}
need build/band/final.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" sim/fakeram7_128x64.sv sim/fakeram_256x128.sv

# Chain lengths from the floorplan check
floorplan() {
  make -s -f checks/checks.mk CHECK_LEVELS=$1 CHECK_STAGE=final check-floorplan \
    > "$scratch/floorplan_$1.log" 2>&1 || { echo "FAIL  floorplan check of $1"; exit 1; }
}
floorplan band

for level in $levels; do
  work=$scratch/$level${broken:+_break$broken}
  rm -rf "$work"
  mkdir -p "$work"

  case $level in
    band) count=6;  define= ;;
    top)  count=37; define=-DLEVEL_TOP; need build/top/final.v; floorplan top ;;
    *)    echo "FAIL  unknown level $level"; exit 1 ;;
  esac

  python3 checks/scan_shift.py lengths "$level" "$scratch/floorplan_$level.log" \
    "$scratch/floorplan_band.log" "$work/lengths.hex" "$count" > "$work/lengths.log" || exit 1

  # Netlist copies
  python3 checks/scan_shift.py netlist build/band/final.v "$work/band.v" \
    ${broken:+$([ "$level" = band ] && echo "$broken")} || exit 1
  netlists=$work/band.v
  if [ "$level" = top ]; then
    python3 checks/scan_shift.py netlist build/top/final.v "$work/top.v" ${broken:+"$broken"} || exit 1
    netlists="$netlists $work/top.v"
  fi

  # Build and run
  # The kit's models are read by path. Timing checks and the UDPs' X
  # pessimism are not of interest here, so warnings are off.
  verilator --binary --timing -j "${SCAN_JOBS:-2}" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -O1 -CFLAGS -O0 \
    --top-module scan_shift_tb $define -Mdir "$work/obj" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
    sim/fakeram7_128x64.sv sim/fakeram_256x128.sv $netlists checks/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || { echo "FAIL  $level build, see $work/build.log"; status=1; continue; }

  "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +lengths="$work/lengths.hex" > "$work/run.log" 2>&1
  result=$?
  grep -E "^(PASS|FAIL)  chain" "$work/run.log" | sed "s/^/$level  /"
  if [ $result -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$work/run.log"; then
    echo "FAIL  $level scan shift, see $work/run.log"
    status=1
  else
    echo "PASS  $level scan shift"
  fi
done

exit $status
