#!/bin/sh
# ----------------------------------------------------------------------------
# equiv_summary.sh : summary lines of eqcheck proofs for the hand-off
# ----------------------------------------------------------------------------
# Usage: equiv_summary.sh OUT LOG NETLIST [LOG NETLIST ...]
# OUT is written only where every log holds a verdict, the last one is
# EQUIVALENT and the log is newer than the netlist that it proved.

out=$1
shift
rm -f "$out" "$out.tmp"

fail() {
    echo "equiv_summary: $1" >&2
    rm -f "$out.tmp"
    exit 1
}

{
    echo "Equivalence of the routed netlists with the revised RTL, as eqcheck"
    echo "reported it at the end of each proof"
} > "$out.tmp" || fail "cannot write $out.tmp"

while [ $# -gt 0 ]; do
    log=$1
    netlist=$2
    shift 2
    [ -s "$log" ] || fail "no proof log $log"
    [ -s "$netlist" ] || fail "no netlist $netlist"
    [ "$netlist" -nt "$log" ] && fail "$netlist is newer than its proof $log"

    verdict=$(grep -E '\[eqcheck\] Verdict: ' "$log" | tail -1)
    case "$verdict" in
        *"Verdict: EQUIVALENT (exit 0)"*) ;;
        "") fail "$log has no verdict" ;;
        *)  fail "$log does not prove $netlist: ${verdict#*Verdict: }" ;;
    esac

    {
        echo
        echo "$netlist ($log)"
        grep -E '\[eqcheck\] (generated-by|size of diff|No difference|Verdict)' "$log" |
            sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /'
    } >> "$out.tmp" || fail "cannot write $out.tmp"
done

mv "$out.tmp" "$out"
