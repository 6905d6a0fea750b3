#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py : each rule fails on its bad input
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

CASES = "tests/cases/checks"
# The layout tool that runs the Tcl rules, named by checks.mk
LAYOUT = os.environ.get("CHECK_LAYOUT", "").split()

# name, check, level, base design, design patch, settings patch, item expected to fail
BAD_INPUTS = [
    ("macro flipped",        "floorplan",   "band", "band_floorplan.def", "band_macro_flipped.patch",    None,
     "orientation u_bank_0/u_sram"),
    ("pin on wrong edge",    "floorplan",   "band", "band_floorplan.def", "band_pin_moved.patch",        None,
     "pin side south"),
    ("bank off M4 tracks",   "floorplan",   "band", "band_floorplan.def", "band_macro_off_track.patch",  None,
     "macros on grid"),
    ("logic in a halo",      "floorplan",   "band", "band_floorplan.def", "band_cell_in_halo.patch",     None,
     "keep-outs"),
    ("chain on two clocks",  "floorplan",   "band", "band_floorplan.def", "band_chain_two_clocks.patch", None,
     "chain scan_in[0]"),
    ("flop SI left open",    "floorplan",   "band", "band_floorplan.def", "band_chain_open_si.patch",    None,
     "scan flops off chains"),
    ("flop drives two SIs",  "floorplan",   "band", "band_floorplan.def", "band_chain_fork.patch",       None,
     "chains ending elsewhere"),
    ("chain not stitched",   "floorplan",   "band", "band_floorplan.def", "band_chain_unstitched.patch", None,
     "scan chains"),
    ("routing above M6",     "floorplan",   "band", "band_floorplan.def", None, "band_routing_layer.patch",
     "routing layers"),
    ("placed DEF absent",    "floorplan",   "band", None,                 None,                          None,
     "input"),
    ("utilization too high", "utilization", "band", "band_utilization.def", "band_utilization_high.patch", None,
     "utilization"),
    ("utilization too low",  "utilization", "band", "band_utilization.def", "band_utilization_low.patch", None,
     "utilization"),
    ("SLVT-heavy netlist",   "slvt",        "band", "band_slvt.v",        "band_slvt_heavy.patch",       None,
     "SLVT share"),
    ("bank pins east",       "floorplan",   "top",  "top_floorplan.def",  "top_bank_flipped.patch",      None,
     "orientation u_input_buffer/u_bank_5/u_sram"),
]

# The pending list (checks/pending.py): a step that fails on its listed item
# alone, at a figure that the row gives, is a listed miss; every other case
# fails. Name, list, the step's result lines and exit, whether it may pass.
PENDING_ROW = "utilization  44.3% routed, 41.2% placed: outline derived for 15% growth\n"
PENDING_CLOSING = "utilization band: 2 passed, 1 failed, 0 not run"


def rule_line(status, item, measured):
    return f"{status:<8} {item:<30} {measured:<40} 45.1% to 46.9% at final"


PENDING_CASES = [
    ("listed miss at its figure", PENDING_ROW,
     [rule_line("FAIL", "utilization", "44.3% (3855.7 um2 of cells)"), PENDING_CLOSING], 1, True),
    ("miss not listed", "",
     [rule_line("FAIL", "utilization", "44.3% (3855.7 um2 of cells)"), PENDING_CLOSING], 1, False),
    ("listed step failing elsewhere", PENDING_ROW,
     [rule_line("FAIL", "placed cells", "26326 cells, 4 unplaced"),
      rule_line("FAIL", "utilization", "44.3% (3855.7 um2 of cells)"), PENDING_CLOSING], 1, False),
    ("listed step that can't run", PENDING_ROW, ["Error: can't read build/band/final.def"], 1, False),
    ("listed miss at another figure", PENDING_ROW,
     [rule_line("FAIL", "utilization", "43.2% (3759.4 um2 of cells)"), PENDING_CLOSING], 1, False),
    ("listed step that passes", PENDING_ROW,
     [rule_line("PASS", "utilization", "45.5% (3960.0 um2 of cells)"),
      "utilization band: 3 passed, 0 failed, 0 not run"], 0, False),
    ("row without figure or cause", "utilization\n",
     [rule_line("FAIL", "utilization", "44.3% (3855.7 um2 of cells)"), PENDING_CLOSING], 1, False),
]


def run_pending(scratch, name, listing, lines, code):
    path = os.path.join(scratch, "pending_" + re.sub(r"\W+", "_", name))
    with open(path, "w") as handle:
        handle.write(listing)
    step = [sys.executable, "-c", f"import sys; print({chr(10).join(lines)!r}); sys.exit({code})"]
    done = subprocess.run([sys.executable, "checks/pending.py", "utilization", "--"] + step,
                          env=dict(os.environ, PENDING_LIST=path), capture_output=True, text=True)
    verdicts = [row for row in done.stdout.splitlines() if re.match(r"(MISS|FAIL) +(utilization|pending list)", row)]
    return done.returncode, verdicts


# The small top has no scan flops, so its chains are declared not reached.
TOP_NOT_REACHED = "scan"


# Unified diffs from tests/cases/checks, applied hunk by hunk
def apply_patch(lines, patch_text):
    result = []
    position = 0
    hunks = re.split(r"^@@ -(\d+)(?:,\d+)? \+\d+(?:,\d+)? @@.*\n", patch_text, flags=re.M)
    for index in range(1, len(hunks), 2):
        start = int(hunks[index]) - 1
        result.extend(lines[position:start])
        position = start
        for row in hunks[index + 1].splitlines(keepends=True):
            if row.startswith("\\"):
                continue
            tag, text = row[:1], row[1:]
            if tag in (" ", "-"):
                if position >= len(lines) or lines[position] != text:
                    raise ValueError(f"patch does not match line {position + 1}")
                position += 1
            if tag in (" ", "+"):
                result.append(text)
    result.extend(lines[position:])
    return result


def patched_copy(base, patch, scratch, out_name):
    with open(os.path.join(CASES, base)) as handle:
        lines = handle.readlines()
    if patch:
        with open(os.path.join(CASES, patch)) as handle:
            lines = apply_patch(lines, handle.read())
    path = os.path.join(scratch, out_name)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return path


def run_check(check, level, design, settings, not_reached=""):
    if level == "top":
        not_reached = TOP_NOT_REACHED
    lef = os.path.join(CASES, "mxu_band.lef") if level == "top" else ""
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DEF=design or "",
                       CHECK_SETTINGS=settings or "", CHECK_NOT_REACHED=not_reached, CHECK_STAGE="place",
                       CHECK_LIMITS=f"signoff/{level}.limits.toml", CHECK_LEF=lef)
    if check == "slvt":
        command = [sys.executable, "checks/slvt.py", "--level", level, design]
    else:
        command = LAYOUT + [f"checks/{check}.tcl"]
    done = subprocess.run(command, env=environment, capture_output=True, text=True)
    report = [row for row in done.stdout.splitlines() if re.match(r"(PASS|FAIL|NOT RUN|INFO) ", row)]
    return done.returncode, report, done.stdout + done.stderr


def main():
    if not LAYOUT:
        print("FAIL     selftest: CHECK_LAYOUT names no layout tool (make -f checks/checks.mk check-selftest sets it)")
        sys.exit(1)
    scratch = os.path.realpath(sys.argv[1] if len(sys.argv) > 1 else "build/checks/selftest")
    os.makedirs(scratch, exist_ok=True)
    failures = 0

    # Each base design passes, so a failure below comes from its patch alone.
    controls = {}
    for name, check, level, base, patch, settings_patch, item in BAD_INPUTS:
        if base is None or (check, base) in controls:
            continue
        design = patched_copy(base, None, scratch, f"control_{base}")
        code, report, _ = run_check(check, level, design, os.path.join(CASES, f"{level}_settings.tcl"))
        controls[(check, base)] = code
        ok = code == 0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  control {check} {level} on {base}: exit {code}")
        if not ok:
            print("\n".join("      " + row for row in report if not row.startswith("PASS")))

    for name, check, level, base, patch, settings_patch, item in BAD_INPUTS:
        stem = re.sub(r"\W+", "_", name)
        design = patched_copy(base, patch, scratch, f"{stem}{os.path.splitext(base)[1]}") if base \
            else os.path.join(scratch, "absent.def")
        settings = os.path.join(CASES, f"{level}_settings.tcl")
        if settings_patch:
            settings = patched_copy(f"{level}_settings.tcl", settings_patch, scratch, f"{stem}_settings.tcl")
        code, report, log = run_check(check, level, design, settings)
        failed_items = [row for row in report if re.match(rf"(FAIL|NOT RUN)\s+{re.escape(item)}(\s|$)", row)]
        ok = code != 0 and len(failed_items) > 0
        failures += not ok
        verdict = "failed as expected" if ok else f"exit {code}, no failing '{item}' line"
        print(f"{'PASS' if ok else 'FAIL'}  {check} {level}, {name}: {verdict}")
        for row in failed_items or report:
            print("      " + row)

    # A stage declared as not reached turns the NOT RUN item into a pass.
    design = patched_copy("band_floorplan.def", "band_chain_unstitched.patch", scratch, "declared.def")
    code, report, _ = run_check("floorplan", "band", design, os.path.join(CASES, "band_settings.tcl"),
                                not_reached="scan")
    ok = code == 0 and any(row.startswith("NOT RUN") for row in report)
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  floorplan band, chains not stitched with scan declared not reached: exit {code}")

    for name, listing, lines, code, may_pass in PENDING_CASES:
        exit_code, verdicts = run_pending(scratch, name, listing, lines, code)
        ok = exit_code != 0 if not may_pass else exit_code == 0 and any(row.startswith("MISS") for row in verdicts)
        failures += not ok
        expected = "listed miss, exit 0" if may_pass else "fails"
        print(f"{'PASS' if ok else 'FAIL'}  pending list, {name}: exit {exit_code}, {expected} expected")
        for row in verdicts:
            print("      " + row[:150])

    total = len(BAD_INPUTS) + len(controls) + 1 + len(PENDING_CASES)
    print(f"{total - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
