#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing.py : flat and hand-off slack against sign-off, by grade
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CHECKS = ("setup", "hold")

# Largest difference in ps to sign-off (and, for the read-back, to flat
# timing) that a figure may show
TOLERANCE = 0.5


def read_corner_slack(path):
    """Rows of a flat slack report: {corner: {"setup": ps, "hold": ps,
    "top_setup": ps, "top_hold": ps}}, the last two over the top's paths."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    names = lines[0].split() if lines else []
    if names != ["corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "top_setup", "top_hold"]:
        raise ValueError(f"{path}: not a flat slack report")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(names):
            raise ValueError(f"{path}: unread line '{line}'")
        values = dict(zip(names[1:], map(float, fields[1:])))
        rows[fields[0]] = {"setup": values["setup_wns"], "hold": values["hold_wns"],
                           "top_setup": values["top_setup"], "top_hold": values["top_hold"]}
    return rows


def corner_row(path, scene):
    rows = read_corner_slack(path)
    if scene not in rows:
        raise ValueError(f"{path}: no row for the {scene} corner")
    return rows[scene]


def handoff_figures(build, grade, mode, scene):
    return corner_row(os.path.join(build, "top", f"handoff_check_{grade}_{mode}_{scene}.rpt"), scene)


def flat_figures(build, grade, mode, corner, scene):
    """Flat slack of one session, which must be newer than the netlist and
    the hand-off constraints that it read."""
    top = os.path.join(build, "top")
    path = os.path.join(top, f"flat_slack_{grade}_{mode}_{scene}.rpt")
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing: make flat-timing writes it")
    for source in (os.path.join(top, "final.v"), os.path.join(top, f"handoff_{grade}_{mode}_{corner}.sdc")):
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise ValueError(f"{path} is older than {source}: make flat-timing writes it again")
    return corner_row(path, scene)


def signoff_figures(path, netlist):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing, so there is no sign-off figure to meet")
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        raise ValueError(f"{path} is older than {netlist}, so it did not judge this build")
    with open(path) as handle:
        report = json.load(handle)
    return report.get("figures", {}), report.get("verdict", "none")


def signoff_ps(figures, path, verdict, check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise ValueError(f"{path} (verdict {verdict}) has no figure {key}")
    return figures[key] * 1000


def grade_reports(pairs, netlist):
    """--signoff GRADE=report.json pairs, read in the order given."""
    reports = {}
    for pair in pairs:
        grade, separator, path = pair.partition("=")
        if not separator or not grade or not path:
            raise ValueError(f"--signoff {pair}: not GRADE=report.json")
        if grade in reports:
            raise ValueError(f"--signoff names grade {grade} twice")
        reports[grade] = (path, *signoff_figures(path, netlist))
    return reports


def cell(value, form=".3f"):
    return "n/a" if value is None else f"{value:{form}}"


def write(lines, out):
    if out:
        with open(out + ".tmp", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(out + ".tmp", out)
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Flat timing against sign-off
# ----------------------------------------------------------------------------
# Flat timing sees the bands' own paths besides the top's, so it can read
# worse than the top's sign-off but never better, over all paths or over
# the top's alone.
def flat(args):
    reports = grade_reports(args.signoff, os.path.join(args.build, "top", "final.v"))
    rows = []
    kinder = []
    for grade, (path, figures, verdict) in reports.items():
        for mode in MODES:
            for corner, scene in CORNERS:
                slack = flat_figures(args.build, grade, mode, corner, scene)
                for check in CHECKS:
                    signoff = signoff_ps(figures, path, verdict, check, mode, corner)
                    difference = slack[check] - signoff
                    top_difference = slack["top_" + check] - signoff
                    result = "ok" if max(difference, top_difference) <= TOLERANCE else "KINDER"
                    if result != "ok":
                        kinder.append(f"{grade} {mode} {check} {scene}")
                    rows.append((grade, mode, check, scene, slack[check], slack["top_" + check], signoff,
                                 difference, top_difference, result))

    lines = [
        f"Worst flat slack of {os.path.join(args.build, 'top')} in ps, over all paths and over",
        "the top's (those that start at its registers or ports or leave a band),",
        f"against the top's sign-off of each grade. Flat timing may lie below",
        f"sign-off, never more than {TOLERANCE} ps above.",
        "",
    ]
    lines += [f"  {grade}  {path} (verdict {verdict})" for grade, (path, _, verdict) in reports.items()]
    lines += ["", f"{'grade':<6} {'mode':<6} {'check':<6} {'corner':<8} {'flat':>9} {'top':>9} {'sign-off':>9} "
                  f"{'diff':>8} {'diff':>8}  result"]
    for grade, mode, check, scene, slack, top, signoff, difference, top_difference, result in rows:
        lines.append(f"{grade:<6} {mode:<6} {check:<6} {scene:<8} {cell(slack):>9} {cell(top):>9} {cell(signoff):>9} "
                     f"{cell(difference, '+.3f'):>8} {cell(top_difference, '+.3f'):>8}  {result}")
    lines.append("")
    if kinder:
        lines.append(f"flat: FAIL, {len(kinder)} of {len(rows)} figures lie more than {TOLERANCE} ps above "
                     f"sign-off: {', '.join(kinder)}")
    else:
        lines.append(f"flat: PASS, none of {len(rows)} figures lies more than {TOLERANCE} ps above sign-off")
    write(lines, args.out)
    return 1 if kinder else 0


# ----------------------------------------------------------------------------
# Hand-off read-back against sign-off and flat timing
# ----------------------------------------------------------------------------
# The top's sign-off times the bands through their timing views, so the
# read-back's slack over the top's paths must equal it. The read-back takes
# the same netlists, parasitics and constraints as flat timing of its build,
# in the same timer, so both its figures must equal flat timing's.
def handoff(args):
    reports = grade_reports(args.signoff, os.path.join(args.build, "top", "final.v"))
    rows = []
    misses = []
    for grade, (path, figures, verdict) in reports.items():
        for mode in MODES:
            for corner, scene in CORNERS:
                readback = handoff_figures(args.build, grade, mode, scene)
                slack = flat_figures(args.build, grade, mode, corner, scene)
                for check in CHECKS:
                    top = "top_" + check
                    signoff = signoff_ps(figures, path, verdict, check, mode, corner)
                    difference = readback[top] - signoff
                    flat_difference = max(abs(readback[check] - slack[check]), abs(readback[top] - slack[top]))
                    wrong = []
                    if abs(difference) > TOLERANCE:
                        wrong.append("SIGN-OFF")
                    if flat_difference > TOLERANCE:
                        wrong.append("FLAT")
                    if wrong:
                        misses.append(f"{grade} {mode} {check} {scene} ({' '.join(wrong)})")
                    rows.append((grade, mode, check, scene, readback[check], readback[top], signoff, difference,
                                 slack[check], slack[top], "MISS " + " ".join(wrong) if wrong else "ok"))

    lines = [
        f"Worst slack of the {args.name} hand-off in ps, one grade, mode and corner a",
        "session, over all paths and over the top's (those that start at its",
        "registers or ports or leave a band). The top's figure must lie within",
        f"{TOLERANCE} ps of the top's sign-off of that grade, and both figures within",
        f"{TOLERANCE} ps of flat timing of the build.",
        "",
        "  hand-off  the hand-off netlists linked flat, their SPEF, the SDC of the",
        "            grade, mode and corner and the kit's Liberty, as an integrator reads them",
        "  sign-off  the top with the band's timing views, from",
    ]
    lines += [f"            {grade}: {path} (verdict {verdict})" for grade, (path, _, verdict) in reports.items()]
    lines += [
        "  flat      flat timing of the same build, from",
        f"            {os.path.join(args.build, 'top')}/flat_slack_GRADE_MODE_CORNER.rpt",
        "",
        f"{'':<29} {'hand-off':^19} {'':>9} {'':>8} {'flat':^19}",
        f"{'grade':<6} {'mode':<6} {'check':<6} {'corner':<8} {'all':>9} {'top':>9} {'sign-off':>9} {'diff':>8} "
        f"{'all':>9} {'top':>9}  result",
    ]
    for grade, mode, check, scene, readback, top, signoff, difference, slack, flat_top, result in rows:
        lines.append(f"{grade:<6} {mode:<6} {check:<6} {scene:<8} {cell(readback):>9} {cell(top):>9} "
                     f"{cell(signoff):>9} {cell(difference, '+.3f'):>8} {cell(slack):>9} {cell(flat_top):>9}  {result}")
    lines.append("")
    if misses:
        lines.append(f"timing: FAIL, {len(misses)} of {len(rows)} figures differ from sign-off or flat timing "
                     f"by more than {TOLERANCE} ps: {', '.join(misses)}")
    else:
        lines.append(f"timing: PASS, all {len(rows)} figures within {TOLERANCE} ps of sign-off and flat timing")
    write(lines, args.out)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat_parser = commands.add_parser("flat", help="flat timing of a build against sign-off")
    handoff_parser = commands.add_parser("handoff", help="hand-off read-back against sign-off and flat timing")
    handoff_parser.add_argument("--name", required=True, help="base or revision")
    for command in (flat_parser, handoff_parser):
        command.add_argument("--build", required=True, help="build folder of the two levels")
        command.add_argument("--signoff", action="append", required=True, metavar="GRADE=REPORT",
                             help="report.json of the top's sign-off run of a grade, once for each grade")
        command.add_argument("--out", required=command is handoff_parser, help="table written here too")
    args = parser.parse_args()
    return flat(args) if args.command == "flat" else handoff(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing: {error}")
