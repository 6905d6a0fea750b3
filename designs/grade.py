#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade.py : design descriptions of a speed grade
# ----------------------------------------------------------------------------
# The 1150 grade runs the released benches, workload and power analysis with
# core_clk at 869 ps. Its descriptions are the released ones with that
# period, written next to them; --check fails where a committed copy is stale.

import argparse
import json
import sys
from pathlib import Path

GRADES = {"1150": 0.869}

# Released description, and the name of the grade's copy
DESIGNS = {
    "design.json":           "designs/top_{grade}.json",
    "designs/band.json":     "designs/band_{grade}.json",
    "designs/band_eco.json": "designs/band_{grade}_eco.json",
    "designs/top_eco.json":  "designs/top_{grade}_eco.json",
    "designs/top_eco3.json": "designs/top_{grade}_eco3.json",
}


def graded(source, period):
    design = json.loads(Path(source).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade.py: {source} has {len(clocks)} core_clk entries, expected 1")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()

    stale = []
    for grade, period in GRADES.items():
        for source, target in DESIGNS.items():
            target = Path(target.format(grade=grade))
            text = graded(source, period)
            if args.check:
                if not target.exists() or target.read_text() != text:
                    stale.append(str(target))
            else:
                target.write_text(text)
                print(f"grade.py: wrote {target}")
    if stale:
        sys.exit("grade.py: stale, run python3 designs/grade.py: " + " ".join(stale))
    if args.check:
        print(f"grade.py: {len(GRADES) * len(DESIGNS)} grade descriptions are current")


if __name__ == "__main__":
    main()
