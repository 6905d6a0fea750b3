#!/bin/sh
# ----------------------------------------------------------------------------
# mutant_proof.sh : prove a mutant equal to the RTL after reset
# ----------------------------------------------------------------------------
# Usage: tools/mutant_proof.sh NAME, from the project's root.
# tests/mutants/NAME.patch is a diff against rtl/. Its header names the level
# (top, band or unit) and may name a wrapper in tests/mutants/ that stands as
# the top of both designs, and the reset of a unit. A unit is a wrapper of
# some top-level units alone. The mutant is synthesized with tools/synth.tcl
# and checked against the reference of the unchanged RTL, both after the
# shortest reset that the interface allows. Exit codes are eqcheck's.
# MUTANT_WORK (default build/mutants) holds the scratch folder, and
# MUTANT_BAND_LIB (default build/band/mxu_band_slow.lib) the band's slow view
# for the top level.

set -e
name=$1
root=$(pwd)
mutants=$root/tests/mutants
patch_file=$mutants/$name.patch
if [ -z "$name" ] || [ ! -f "$patch_file" ]; then
    echo "mutant_proof.sh: no mutant '$name' in tests/mutants" >&2
    exit 4
fi

header() {
    sed -n "s/^$1: *//p" "$patch_file" | head -1
}
level=$(header Level)
wrapper=$(header Wrapper)
reset_override=$(header Reset)

work=$(realpath -m "${MUTANT_WORK:-$root/build/mutants}/$name")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
case $level in
    top)
        module=lahn_mxu
        macros="$platform/fakeram_256x128.lib $work/in/mxu_band_slow.lib"
        boxes=mxu_band
        clocks="core_clk apb_clk"
        resets="core_rst_n: 0, apb_rst_n: 0"
        constants="test_mode: 0, scan_en: 0"
        cp "${MUTANT_BAND_LIB:-$root/build/band/mxu_band_slow.lib}" "$work/in/"
        ;;
    band)
        module=mxu_band
        macros="$platform/fakeram7_128x64.lib"
        boxes=none
        clocks=core_clk
        resets="core_rst: 1"
        constants="test_mode: 0, scan_en: 0"
        ;;
    unit)
        module=${wrapper%.sv}
        macros="$platform/fakeram_256x128.lib"
        boxes=none
        clocks=core_clk
        resets="core_rst_n: 0, apb_rst_n: 0"
        constants="test_mode: 0"
        if [ -n "$reset_override" ]; then
            constants=""
        fi
        ;;
    *)
        echo "mutant_proof.sh: $patch_file names no level (top, band or unit)" >&2
        exit 4
        ;;
esac
resets=${reset_override:-$resets}
sdc=$root/constraints/${level}_func.sdc
sources="mxu_pkg.sv $module.sv"
# A unit of the top takes the top's constraints, and its missing ports are
# only warned of.
if [ "$level" = unit ]; then
    sdc=$root/constraints/top_func.sdc
    sources=mxu_pkg.sv
fi

# ----------------------------------------------------------------------------
# Mutant RTL
# ----------------------------------------------------------------------------
# A patch may also change the wrapper.
cp -r "$root/rtl" "$work/original"
cp -r "$root/rtl" "$work/mutant"
top=$module
if [ -n "$wrapper" ]; then
    cp "$mutants/$wrapper" "$work/original/"
    cp "$mutants/$wrapper" "$work/mutant/"
    top=${wrapper%.sv}
    sources="$sources $wrapper"
fi
patch -d "$work/mutant" -p1 --no-backup-if-mismatch < "$patch_file"

# ----------------------------------------------------------------------------
# Synthesis of the mutant
# ----------------------------------------------------------------------------
# The constraints stop without a speed grade. The proofs were made at the
# 1.06 GHz grade, which sets only the clock target of synthesis, not the
# function.
GRADE=${GRADE:-1060}
export GRADE
cd "$work/mutant"
SYNTH_TOP=$top SYNTH_RTL="$sources" SYNTH_LIBRARY=. SYNTH_SDC=$sdc \
    SYNTH_OUT="$work/synth" SYNTH_VIEWS="$macros" SYNTH_BLACKBOXES=$boxes THREADS=4 \
    gatesyn "$root/tools/synth.tcl" > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    exit 5
}
cp "$work/synth/synth.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Reference of the unchanged RTL
# ----------------------------------------------------------------------------
libs=""
for vt in RVT LVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $platform/asap7sc7p5t_$file"
    done
done
libs="$libs $macros"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
box_flags=$( [ "$boxes" = none ] || printf -- '--blackbox %s' "$boxes")

cd "$work/original"
gatesyn ref --top "$top" $lib_flags $box_flags -y . -o "$work/in/ref.v" \
    --findings "$work/findings.txt" $sources > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    exit 5
}

# ----------------------------------------------------------------------------
# Equivalence after reset
# ----------------------------------------------------------------------------
# Both designs start from the power-up reset held across two rising core_clk
# edges, the shortest reset that the interface allows. eqcheck counts both
# clock edges as ticks, so the hold is twice the number of rising edges.
# The reset pins are free inputs after it, so later pulses of any width are
# covered.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
reset: {$resets}
reset_cycles: $((2 * ${MUTANT_RESET_EDGES:-2}))
$( [ -z "$constants" ] || echo "constants: {$constants}")
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
threads: 4
budget_wall_s: ${MUTANT_BUDGET_S:-1200}
JOB

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
echo "mutant_proof.sh: $name, eqcheck exit $status"
exit $status
