#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck.sh : prove a layout netlist equal to its RTL
# ----------------------------------------------------------------------------
# Usage: eqcheck.sh LEVEL TOP "RTL FILES" "MACRO LIBS" NETLIST
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
# scan_en is held at 0 and the scan outputs are taken off both sides.
# EQUIV_LIBRARY (default rtl) is the module folder of the RTL, and
# EQUIV_HINTS (default build/LEVEL/stages) the synthesis stages. A level
# with a second clock and asynchronous resets names them in EQUIV_CLOCKS
# and EQUIV_RESETS (NAME=LEVEL ...); the control rule is then off, so
# glitches and crossings are left to sign-off.

set -e
level=$1
top=$2
rtl=$3
macros=$(for lib in $4; do realpath "$lib"; done)
netlist=$5

work=$(realpath build)/$level/eqcheck
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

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

# Reference
gatesyn ref --top "$top" $lib_flags -y "${EQUIV_LIBRARY:-rtl}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $rtl

# Candidate: scan_out becomes an inner wire
sed -e '/^ *scan_out,$/d' -e 's/^ output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' "$netlist" |
    sed -z 's/,\n *scan_out);/);/' > "$work/in/net.v"
cp -r "${EQUIV_HINTS:-build/$level/stages}" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# Resets held for the first cycles of both designs
resets() {
    [ -n "${EQUIV_RESETS:-}" ] || return 0
    printf '\nreset: {%s}\nreset_cycles: 8\ncontrol_rule: off' \
        "$(for reset in $EQUIV_RESETS; do printf '%s: %s, ' "${reset%=*}" "${reset#*=}"; done | sed 's/, $//')"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(printf "'%s', " ${EQUIV_CLOCKS:-core_clk} | sed 's/, $//')]
constants: {scan_en: 0}$(resets)
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-6}
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml
