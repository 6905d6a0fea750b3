#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing.py : hand-off slack against sign-off and flat timing
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

MODES = ("func", "shift")

# Setup is read at the slow corner and hold at the fast one.
CHECKS = (("setup", "slow", "SS"), ("hold", "fast", "FF"))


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


def handoff_figure(build, mode, check, scene):
    path = os.path.join(build, "top", f"handoff_check_{mode}_{scene}.rpt")
    rows = read_corner_slack(path)
    if scene not in rows:
        raise ValueError(f"{path}: no row for the {scene} corner")
    return rows[scene][check]


def optional_figure(path, scene, check, notes, netlist=None):
    if not os.path.exists(path):
        notes.add(f"{path} is missing")
        return None
    if netlist and os.path.getmtime(path) < os.path.getmtime(netlist):
        notes.add(f"{path} is older than {netlist}")
        return None
    rows = read_corner_slack(path)
    if scene not in rows:
        notes.add(f"{path} has no {scene} row")
        return None
    return rows[scene][check]


def signoff_figures(path, notes, netlist):
    if not os.path.exists(path):
        notes.add(f"{path} is missing")
        return {}, "no report"
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        notes.add(f"{path} is older than {netlist}")
        return {}, "not of this build"
    with open(path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict", "none")
    figures = report.get("figures", {})
    if not any(key.startswith("setup_slack_") for key in figures):
        notes.add(f"{path} (verdict {verdict}) holds no slack figures")
    return figures, verdict


def cell(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="base or revision")
    parser.add_argument("--build", required=True, help="build folder of the two levels")
    parser.add_argument("--signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    notes = set()
    netlist = os.path.join(args.build, "top", "final.v")
    figures, verdict = signoff_figures(args.signoff, notes, netlist)
    rows = []
    for mode in MODES:
        views = os.path.join(args.build, "top", f"handoff_sdc_{mode}.rpt")
        flat = os.path.join(args.build, "top", f"flat_slack_{mode}.rpt")
        for check, scene, corner in CHECKS:
            handoff = handoff_figure(args.build, mode, check, scene)
            key = f"{check}_slack_{mode}_{corner}_ns"
            signoff = figures[key] * 1000 if key in figures else None
            # The constraints session runs at the slow corner alone.
            written = optional_figure(views, scene, check, notes) if scene == "slow" else None
            rows.append((mode, check, scene, handoff, written, signoff,
                         optional_figure(flat, scene, check, notes, netlist)))

    lines = [
        f"Worst slack of the {args.name} hand-off in ps, setup at the slow corner and",
        "hold at the fast one, one corner and one mode a session.",
        "",
        "  hand-off  the hand-off netlists linked flat, their SPEF and SDC, and the",
        "            kit's Liberty, as an integrator reads them",
        "  views     the session that wrote the SDC, the routed top with the band's",
        "            timing views and extracted parasitics, slow corner only",
        "  sign-off  the top with the band's timing views, from",
        f"            {args.signoff} (verdict {verdict})",
        "  flat      the bands flat from their netlists, both corners in one",
        "            session, with constraints that pick their own reference",
        f"            registers, from {os.path.join(args.build, 'top')}/flat_slack_MODE.rpt",
        "",
        f"{'mode':<6} {'check':<6} {'corner':<7} {'hand-off':>9} {'views':>9} {'sign-off':>9} {'flat':>9}",
    ]
    for mode, check, scene, *values in rows:
        lines.append(f"{mode:<6} {check:<6} {scene:<7} " + " ".join(f"{cell(value):>9}" for value in values))
    if notes:
        lines.append("")
        lines.extend(f"n/a: {note}" for note in sorted(notes))

    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"timing: {error}")
