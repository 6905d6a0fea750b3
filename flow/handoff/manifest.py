#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : files, commit and sign-off runs of a hand-off folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "manifest.txt"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result


def commit_lines():
    head = git("rev-parse", "HEAD")
    if head.returncode:
        raise RuntimeError("git rev-parse HEAD found no commit")
    changed = git("diff", "--name-only", "HEAD", "--").stdout.split()
    lines = [f"{'commit':<10} {head.stdout.strip()}" + (" modified" if changed else "")]
    if changed:
        lines.append(f"{'':<10} The working tree differs from this commit in {len(changed)} tracked files:")
        lines.extend(f"{'':<10}   {name}" for name in changed)
    return lines


def signoff_line(folder, run):
    grade, separator, rest = run.partition(":")
    name, equals, level = rest.partition("=")
    if not separator or not equals:
        raise ValueError(f"--runs {run}: not GRADE:NAME=LEVEL")
    path = os.path.join(folder, name, "report.json")
    layout = os.path.join(level, "final.def")
    head = f"{'sign-off':<10} {grade:<5} {name:<14}"
    if not os.path.exists(path):
        return f"{head} no report at {path}, so this level is not signed off at this grade"
    with open(path) as handle:
        verdict = json.load(handle).get("verdict")
    if verdict is None:
        return f"{head} {path} holds no verdict, so this level is not signed off at this grade"
    line = f"{head} SIGNOFF {verdict} in {path}"
    if verdict != "PASS":
        line += ", which is not SIGNOFF PASS"
    if os.path.getmtime(path) < os.path.getmtime(layout):
        line += f", and older than {layout}, so it did not judge this layout"
    return line


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="base or revision")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="GRADE:NAME=LEVEL: a grade, its sign-off run and the build folder of its level")
    args = parser.parse_args()

    files = sorted(name for name in os.listdir(args.folder)
                   if name != MANIFEST and os.path.isfile(os.path.join(args.folder, name)))
    if not files:
        raise RuntimeError(f"{args.folder} is empty")
    width = max(len(name) for name in files)

    # Constraints of every grade that the runs name
    grades = sorted({run.partition(":")[0] for run in args.runs})
    missing = [f"top_{grade}_{mode}_{corner}.sdc" for grade in grades for mode in MODES for corner in CORNERS
               if f"top_{grade}_{mode}_{corner}.sdc" not in files]
    if missing:
        raise RuntimeError(f"{args.folder} lacks {', '.join(missing)}")

    lines = [f"Hand-off of lahn_mxu, {args.name}", ""]
    lines += commit_lines()
    lines.append(f"{'grades':<10} {' '.join(grades)}, constraints in top_GRADE_MODE_CORNER.sdc")
    lines += [signoff_line(args.signoff, name) for name in args.runs]
    lines += ["", f"{'file':<{width}} {'bytes':>12}  sha256"]
    for name in files:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}} {os.path.getsize(path):>12}  {sha256(path)}")

    target = os.path.join(args.folder, MANIFEST)
    with open(target + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".tmp", target)
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"manifest: {error}")
