#!/bin/sh
# ----------------------------------------------------------------------------
# scan_shift.sh : shift test of the routed scan chains
# ----------------------------------------------------------------------------
# Usage: checks/scan_shift.sh [--break CHAIN] [band|top ...]
# With --break, the first SI of that chain, or the band input that it enters
# at the top, is tied low in the netlist copy and the test must fail.
# SCAN_INPUTS names a folder laid out like build/ (band/ and top/ with
# final.v, final.def and the band's LEF) to read instead of build/, and
# SCAN_JOBS caps the build threads.

set -u
cd "$(dirname "$0")/.."

broken=
if [ "${1:-}" = "--break" ]; then
  broken=$2
  shift 2
fi
levels=${*:-band top}

inputs=${SCAN_INPUTS:-build}
jobs=${SCAN_JOBS:-6}
scratch=build/scan
status=0
mkdir -p "$scratch"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"

# Timing checks and the UDPs' X pessimism are not of interest here, so
# warnings are off. The scoped DFG pass took 40% of the top's conversion
# and is skipped.
options="-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -fno-dfg-scoped"

# The band library is compiled with optimization, because the four bands
# take most of the run. The testbenches are not, because their compile
# time is longer than their share of the run.
library_flags="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
testbench_flags="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Inputs
need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL  missing input $file"
      exit 1
    fi
  done
}
need "$inputs/band/final.v" "$inputs/band/final.def" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  sim/fakeram7_128x64.sv sim/fakeram_256x128.sv
for level in $levels; do
  case $level in
    band) ;;
    top)  need "$inputs/top/final.v" "$inputs/top/final.def" "$inputs/band/mxu_band.lef" ;;
    *)    echo "FAIL  unknown level $level"; exit 1 ;;
  esac
done

# Chain lengths from the floorplan check
# Both levels are checked in the background while the netlists compile.
floorplan() {
  make -s -f checks/checks.mk CHECK_LEVELS=$1 CHECK_STAGE=final CHECK_BUILD="$inputs" check-floorplan \
    > "$scratch/floorplan_$1.log" 2>&1
}
floorplan band &
plan_band=$!
plan_top=
case " $levels " in
  *" top "*) floorplan top & plan_top=$! ;;
esac

# Band library
# The band netlist is compiled once into a library that the testbenches of
# both levels link, and it is kept while its inputs are unchanged. A band
# with a broken chain gets a library of its own.
library() {
  if [ "$1" = band ] && [ -n "$broken" ]; then
    echo "$scratch/lib_break$broken"
  else
    echo "$scratch/lib"
  fi
}

stale=
libraries=
for level in $levels; do
  lib=$(library "$level")
  case " $libraries " in
    *" $lib "*) continue ;;
  esac
  libraries="$libraries $lib"
  mkdir -p "$lib"

  chain=
  [ "$lib" != "$scratch/lib" ] && chain=$broken
  python3 checks/scan_shift.py netlist "$inputs/band/final.v" "$lib/band_new.v" $chain \
    || { echo "FAIL  band netlist copy"; exit 1; }
  key="$(cat "$lib/band_new.v" checks/scan_shift_tb.sv sim/fakeram7_128x64.sv $models | md5sum) $(verilator --version) $options $library_flags"
  if [ -s "$lib/obj/libmxu_band.a" ] && [ "$(cat "$lib/key" 2>/dev/null)" = "$key" ]; then
    echo "reused    band library $lib"
    continue
  fi

  rm -rf "$lib/obj" "$lib/key"
  mv "$lib/band_new.v" "$lib/band.v"
  printf '%s\n' "$key" > "$lib/key_new"
  verilator --cc --no-timing $options --lib-create mxu_band --top-module mxu_band -Mdir "$lib/obj" \
    $models sim/fakeram7_128x64.sv "$lib/band.v" checks/scan_shift_tb.sv \
    > "$lib/verilate.log" 2>&1 || { echo "FAIL  band library, see $lib/verilate.log"; exit 1; }
  stale="$stale $lib"
done

# The libraries' C++ builds in the background, one thread short of the cap,
# while the testbenches are converted.
(
  for lib in $stale; do
    make -C "$lib/obj" -f Vmxu_band.mk -j $((jobs > 1 ? jobs - 1 : 1)) $library_flags libmxu_band.a \
      > "$lib/build.log" 2>&1 || exit 1
    mv "$lib/key_new" "$lib/key"
  done
) &
library_build=$!

# Testbenches
for level in $levels; do
  work=$scratch/$level${broken:+_break$broken}
  lib=$(library "$level")
  rm -rf "$work"
  mkdir -p "$work"

  if [ "$level" = top ]; then
    python3 checks/scan_shift.py netlist "$inputs/top/final.v" "$work/top.v" $broken \
      || { echo "FAIL  top netlist copy"; exit 1; }
    sources="sim/fakeram_256x128.sv $work/top.v"
    define=-DLEVEL_TOP
  else
    sources=
    define=
  fi

  verilator --cc --exe --main --timing $options --top-module scan_shift_tb $define -Mdir "$work/obj" \
    $models $sources "$lib/obj/mxu_band.sv" checks/scan_shift_tb.sv "$PWD/$lib/obj/libmxu_band.a" \
    > "$work/verilate.log" 2>&1 || { echo "FAIL  $level conversion, see $work/verilate.log"; status=1; }
done

wait $library_build || { echo "FAIL  band library build, see build.log in$stale"; exit 1; }

for level in $levels; do
  work=$scratch/$level${broken:+_break$broken}
  [ -f "$work/obj/Vscan_shift_tb.mk" ] || continue
  make -C "$work/obj" -f Vscan_shift_tb.mk -j "$jobs" $testbench_flags > "$work/build.log" 2>&1 \
    || { echo "FAIL  $level build, see $work/build.log"; status=1; }
done

# Runs
wait $plan_band || { echo "FAIL  floorplan check of band, see $scratch/floorplan_band.log"; exit 1; }
if [ -n "$plan_top" ]; then
  wait $plan_top || { echo "FAIL  floorplan check of top, see $scratch/floorplan_top.log"; exit 1; }
fi

for level in $levels; do
  work=$scratch/$level${broken:+_break$broken}
  [ -x "$work/obj/Vscan_shift_tb" ] || continue
  case $level in
    band) count=6 ;;
    top)  count=37 ;;
  esac

  python3 checks/scan_shift.py lengths "$level" "$scratch/floorplan_$level.log" \
    "$scratch/floorplan_band.log" "$work/lengths.hex" "$count" > "$work/lengths.log" \
    || { echo "FAIL  $level chain lengths, see $scratch/floorplan_$level.log"; exit 1; }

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
