#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing.py : hand-off slack against sign-off and flat timing
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CHECKS = ("setup", "hold")

# Largest difference to sign-off in ps that the read-back may show
TOLERANCE = 0.5


def read_corner_slack(path):
    """Rows of a corner slack report: {corner: {"setup": ps, "hold": ps}}."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split()[:2] != ["corner", "setup_wns"]:
        raise ValueError(f"{path}: not a corner slack report")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}: unread line '{line}'")
        rows[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[3])}
    return rows


def handoff_figures(build, mode, scene):
    path = os.path.join(build, "top", f"handoff_check_{mode}_{scene}.rpt")
    rows = read_corner_slack(path)
    if scene not in rows:
        raise ValueError(f"{path}: no row for the {scene} corner")
    return rows[scene]


def flat_figures(build, mode, scene, notes):
    path = os.path.join(build, "top", f"flat_slack_{mode}_{scene}.rpt")
    netlist = os.path.join(build, "top", "final.v")
    if not os.path.exists(path):
        notes.add(f"{path} is missing")
        return {}
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        notes.add(f"{path} is older than {netlist}")
        return {}
    return read_corner_slack(path).get(scene, {})


def signoff_figures(path, netlist):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing, so the read-back has nothing to meet")
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        raise ValueError(f"{path} is older than {netlist}, so it did not judge this build")
    with open(path) as handle:
        report = json.load(handle)
    return report.get("figures", {}), report.get("verdict", "none")


def cell(value, form=".3f"):
    return "n/a" if value is None else f"{value:{form}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="base or revision")
    parser.add_argument("--build", required=True, help="build folder of the two levels")
    parser.add_argument("--signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    notes = set()
    figures, verdict = signoff_figures(args.signoff, os.path.join(args.build, "top", "final.v"))
    rows = []
    misses = []
    for mode in MODES:
        for corner, scene in CORNERS:
            handoff = handoff_figures(args.build, mode, scene)
            flat = flat_figures(args.build, mode, scene, notes)
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise ValueError(f"{args.signoff} (verdict {verdict}) has no figure {key}")
                signoff = figures[key] * 1000
                difference = handoff[check] - signoff
                result = "ok" if abs(difference) <= TOLERANCE else "MISS"
                if result == "MISS":
                    misses.append(f"{mode} {check} {scene}")
                rows.append((mode, check, scene, handoff[check], signoff, difference, flat.get(check), result))

    lines = [
        f"Worst slack of the {args.name} hand-off in ps, one mode and one corner a",
        "session, against the top's sign-off. The read-back must lie within",
        f"{TOLERANCE} ps of sign-off at every mode, corner and check.",
        "",
        "  hand-off  the hand-off netlists linked flat, their SPEF, the SDC of the",
        "            mode and corner and the kit's Liberty, as an integrator reads them",
        "  sign-off  the top with the band's timing views, from",
        f"            {args.signoff} (verdict {verdict})",
        "  flat      flat timing of the same build, from",
        f"            {os.path.join(args.build, 'top')}/flat_slack_MODE_CORNER.rpt",
        "",
        f"{'mode':<6} {'check':<6} {'corner':<8} {'hand-off':>9} {'sign-off':>9} {'diff':>7} {'flat':>9}  result",
    ]
    for mode, check, scene, handoff, signoff, difference, flat, result in rows:
        lines.append(f"{mode:<6} {check:<6} {scene:<8} {cell(handoff):>9} {cell(signoff):>9} "
                     f"{cell(difference, '+.3f'):>7} {cell(flat, '.1f'):>9}  {result}")
    if notes:
        lines.append("")
        lines.extend(f"n/a: {note}" for note in sorted(notes))
    lines.append("")
    if misses:
        lines.append(f"timing: FAIL, {len(misses)} of {len(rows)} figures differ from sign-off by more "
                     f"than {TOLERANCE} ps: {', '.join(misses)}")
    else:
        lines.append(f"timing: PASS, all {len(rows)} figures within {TOLERANCE} ps of sign-off")

    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing: {error}")
