#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt.py : SLVT share of a level's cells
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILL|DECAP|TAPCELL)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "specify", "endspecify", "initial", "always", "function", "task", "genvar",
}

counts = {"passed": 0, "failed": 0}


def line(status, item, measured, limit):
    print(f"{status:<8} {item:<30} {measured:<40} {limit}")


def result(ok, item, measured, limit):
    counts["passed" if ok else "failed"] += 1
    line("PASS" if ok else "FAIL", item, measured, limit)


def finish(name):
    print(f"{name}: {counts['passed']} passed, {counts['failed']} failed, 0 not run")
    sys.exit(1 if counts["failed"] else 0)


# Netlist reading
def read_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        body = match.group(2)
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                instances.append(found.group(1))
        modules[match.group(1)] = instances
    return modules


def count_verilog(modules, top, stop):
    cells = {}
    skipped = {}
    memo = {}

    def walk(module):
        if module in memo:
            return memo[module]
        total = {}
        for kind in modules[module]:
            if kind in stop:
                skipped[kind] = skipped.get(kind, 0) + 1
            elif kind in modules:
                for cell, number in walk(kind).items():
                    total[cell] = total.get(cell, 0) + number
            else:
                total[kind] = total.get(kind, 0) + 1
        memo[module] = total
        return total

    for kind, number in walk(top).items():
        cells[kind] = number
    return cells, skipped


def count_def(text):
    cells = {}
    section = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS\b", text, flags=re.S)
    if not section:
        return None
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1)):
        kind = found.group(2)
        cells[kind] = cells.get(kind, 0) + 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", help="module of the level (netlist only)")
    parser.add_argument("--stop", action="append", default=[],
                        help="module counted as another level (netlist only)")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    options = parser.parse_args()
    name = f"slvt {options.level}"

    if not os.path.isfile(options.design):
        result(False, "input", f"missing: {options.design}", "netlist or DEF of the level")
        finish(name)
    with open(options.design, errors="replace") as handle:
        text = handle.read()

    skipped = {}
    if options.design.endswith(".def"):
        cells = count_def(text)
        if cells is None:
            result(False, "input", "no COMPONENTS section", options.design)
            finish(name)
    else:
        modules = read_verilog(text)
        instantiated = {kind for body in modules.values() for kind in body}
        top = options.top or next((m for m in modules if m not in instantiated), None)
        if top not in modules:
            result(False, "input", f"module {top} not found", options.design)
            finish(name)
        cells, skipped = count_verilog(modules, top, set(options.stop))

    logic = {k: n for k, n in cells.items() if CELL.search(k) and not PHYSICAL_ONLY.match(k)}
    other = sorted(k for k in cells if not CELL.search(k))
    total = sum(logic.values())
    slvt = sum(n for k, n in logic.items() if k.endswith("_SL"))

    # Macros and other levels are left out of both counts
    result(total > 0, "cells counted", f"{total} cells", "above 0")
    if other or skipped:
        names = sorted(set(other) | set(skipped))
        line("INFO", "not counted", ", ".join(names[:6]) + (" ..." if len(names) > 6 else ""), "")
    if total > 0:
        share = 100.0 * slvt / total
        result(share <= options.limit, "SLVT share", f"{share:.1f}% ({slvt} of {total})",
               f"at most {options.limit:.0f}%")
    finish(name)


if __name__ == "__main__":
    main()
