#!/bin/sh
# ----------------------------------------------------------------------------
# check_log.sh : fail a layout stage on unmatched constraint names
# ----------------------------------------------------------------------------
# laypnr only warns where an SDC name matches nothing (STA-0366 ports,
# STA-0363 pins, STA-0364 nets, STA-0365 instances, STA-0367 cells,
# STA-0471 an exception left empty). OpenSTA 3.1 numbers the same warnings
# 366, 363, 361, 349, 354 and 471. gatesyn only warns of an SDC line that it
# could not run (SDC-002), such as one that reads an unset GRADE.

log=$1
if [ ! -s "$log" ]; then
    echo "check_log: no log $log" >&2
    exit 1
fi
if grep -E '\[WARNING STA-0(36[3-7]|471)\]|^Warning (36[136]|349|354|471):|\[SDC-002\]' "$log"; then
    echo "check_log: $log has constraints that match nothing or could not run" >&2
    exit 1
fi
exit 0
