#!/bin/sh
# ----------------------------------------------------------------------------
# eco_probes.sh : revision runs with the internal probes
# ----------------------------------------------------------------------------
# Usage: checks/eco_probes.sh [--selftest]
# The bench of sign-off stays at the ports, so the probes of the revision's
# patches are bound in here only: the weight loader's denied reads, and
# psum banks that hold stale sums after their fill. The sources with the
# hold-off enable (ECO3_SOURCES, default build/eco3/src) run the weight
# loads at both settings of CTRL.WEIGHT_HOLD. With --selftest, each run
# must fail on a copy of the revised sources that lacks its change.

set -u
cd "$(dirname "$0")/.."

sources=build/eco/src
scratch=build/eco/probes
enable_sources=${ECO3_SOURCES:-build/eco3/src}
enable_scratch=build/eco3/probes
jobs=${PROBE_JOBS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
options="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique"

for file in "$sources/rtl/lahn_mxu.sv" "$sources/tb/probe_weight_load.sv" "$sources/tb/probe_stale_banks.sv" \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  missing input $file (make eco-sources)"
    exit 1
  fi
done
for file in "$enable_sources/rtl/mxu_apb_regs.sv" "$enable_sources/tb/tb_lahn_mxu.sv" \
            "$enable_sources/tb/probe_weight_load.sv"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  missing input $file (make eco3-sources)"
    exit 1
  fi
done

# Bench of one source tree, with both probes bound
build() {
  tree=$1
  obj=$2
  rm -rf "$obj"
  verilator --cc --exe --main $options --top-module tb_lahn_mxu -Mdir "$obj" -o bench \
    -I"$tree/model" -I"$tree/tb" -I"$tree/rtl" $models "$tree"/sim/*.sv "$tree/rtl/mxu_pkg.sv" \
    $(ls "$tree"/rtl/*.sv | grep -v '/mxu_pkg.sv$') "$tree/model/mxu_model_pkg.sv" "$tree/tb/mxu_tb_pkg.sv" \
    "$tree/tb/tb_lahn_mxu.sv" "$tree/tb/probe_weight_load.sv" "$tree/tb/probe_stale_banks.sv" \
    > "$obj.verilate.log" 2>&1 || { echo "FAIL  conversion of $tree, see $obj.verilate.log"; return 1; }
  make -C "$obj" -f Vtb_lahn_mxu.mk -j "$jobs" OPT_FAST=-O1 > "$obj.build.log" 2>&1 \
    || { echo "FAIL  build of $tree, see $obj.build.log"; return 1; }
}

# One run: passes on BENCH PASS as the last bench line and no probe failure.
# Errors do not stop the run, so that the bench reaches its verdict.
run() {
  obj=$1
  name=$2
  shift 2
  log=$obj.$name.log
  "$obj/bench" +verilator+seed+1 +verilator+error+limit+1000 "$@" +period_ns=0.943 > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  probes=$(grep -c "^PROBE FAIL" "$log")
  denied=$(grep "^PROBE weight loads:" "$log" | tail -1)
  stale=$(grep -c "^PROBE stale banks:" "$log")
  if [ "$verdict" = "BENCH PASS" ] && [ "$probes" -eq 0 ]; then
    echo "PASS  $name  ($denied, $stale banks made stale)"
    return 0
  fi
  echo "FAIL  $name  (${verdict:-no bench verdict}, $probes probe failures, $denied, see $log)"
  return 1
}

# Loads with WEIGHT_HOLD at 0 run as in the base design, so this run
# passes on BENCH PASS with denied reads, and the probe's own failure is
# expected.
run_unheld() {
  obj=$1
  name=$2
  shift 2
  log=$obj.$name.log
  "$obj/bench" +verilator+seed+1 +verilator+error+limit+1000 "$@" +period_ns=0.943 > "$log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  denied=$(grep "^PROBE weight loads:" "$log" | tail -1)
  count=$(echo "$denied" | awk '{print $4}')
  case $count in
    ''|*[!0-9]*) count=0 ;;
  esac
  if [ "$verdict" = "BENCH PASS" ] && [ "$count" -gt 0 ]; then
    echo "PASS  $name  ($denied, wanted some)"
    return 0
  fi
  echo "FAIL  $name  (${verdict:-no bench verdict}, ${denied:-no probe count}, wanted denied reads, see $log)"
  return 1
}

mkdir -p "$scratch" "$enable_scratch"
status=0

if [ "${1:-}" != "--selftest" ]; then
  build "$sources" "$scratch/revision" || exit 1
  run "$scratch/revision" weight_hold +test=weight_hold || status=1
  run "$scratch/revision" stale_bank +test=stale_bank +stale_banks || status=1
  build "$enable_sources" "$enable_scratch/revision" || exit 1
  run "$enable_scratch/revision" weight_hold_on +test=weight_hold +weight_hold=1 || status=1
  run_unheld "$enable_scratch/revision" weight_hold_off +test=weight_hold +weight_hold=0 || status=1
  exit $status
fi

# Self-test: the revision without the band's change, and without the top's
rm -rf "$scratch/no_band" "$scratch/no_top"
cp -r "$sources" "$scratch/no_band"
cp rtl/mxu_band.sv "$scratch/no_band/rtl/mxu_band.sv"
cp -r "$sources" "$scratch/no_top"
cp rtl/lahn_mxu.sv rtl/mxu_ingress.sv rtl/mxu_weight_loader.sv "$scratch/no_top/rtl/"
build "$scratch/no_band" "$scratch/no_band.obj" || exit 1
build "$scratch/no_top" "$scratch/no_top.obj" || exit 1
if run "$scratch/no_band.obj" stale_bank +test=stale_bank +stale_banks; then
  echo "FAIL  selftest: stale_bank passed without the band's change"
  status=1
else
  echo "PASS  selftest: stale_bank fails without the band's change"
fi
if run "$scratch/no_top.obj" weight_hold +test=weight_hold; then
  echo "FAIL  selftest: weight_hold passed without the top's change"
  status=1
else
  echo "PASS  selftest: weight_hold fails without the top's change"
fi

# Self-test of the enable: its bench on the revision without it
rm -rf "$enable_scratch/no_enable"
mkdir -p "$enable_scratch/no_enable"
cp -r "$enable_sources/." "$enable_scratch/no_enable"
chmod -R u+w "$enable_scratch/no_enable"
cp "$sources/rtl/lahn_mxu.sv" "$sources/rtl/mxu_apb_regs.sv" "$enable_scratch/no_enable/rtl/"
build "$enable_scratch/no_enable" "$enable_scratch/no_enable.obj" || exit 1
if run "$enable_scratch/no_enable.obj" weight_hold_on +test=weight_hold +weight_hold=1; then
  echo "FAIL  selftest: weight_hold_on passed without the enable"
  status=1
else
  echo "PASS  selftest: weight_hold_on fails without the enable"
fi
if run_unheld "$enable_scratch/no_enable.obj" weight_hold_off +test=weight_hold +weight_hold=0; then
  echo "FAIL  selftest: weight_hold_off passed without the enable"
  status=1
else
  echo "PASS  selftest: weight_hold_off fails without the enable"
fi
exit $status
