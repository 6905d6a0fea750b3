#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pending.py : runs one of the project's own steps against the pending list
# ----------------------------------------------------------------------------
# signoff/pending lists what is not met yet, a row each: a key and the
# figure with its cause. Keys with a colon belong to the sign-off command;
# a key without one names a step of the project's own scripts.
#
#   pending.py KEY -- COMMAND...   run the step KEY
#   pending.py --summary           print the project's own rows
#
# The step's own result stands, except that a failure of the listed item
# alone, at a figure that its row gives, is reported as MISS with the row
# and exits 0. The step fails as before when it is not listed, when it
# fails on anything else (another item, a crash, no closing count), when
# its figure is not the row's (a miss that moved is listed again), and
# when it passes while listed, since a row under which nothing fails must
# be removed.
# PENDING_LIST names another list (the self-test's).

import os
import re
import subprocess
import sys

PENDING = os.environ.get("PENDING_LIST", "signoff/pending")
# A rule's result line (checks/common.tcl): status, item in 30 columns
RESULT = re.compile(r"^(FAIL|NOT RUN)\s+(.*)$")
CLOSING = re.compile(r": \d+ passed, \d+ failed")
# A figure: the number that opens a result's measured column
NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?%?")


def rows():
    """Rows of the pending list as (key, reason); no list is an empty one."""
    if not os.path.exists(PENDING):
        return [], []
    found, errors = [], []
    with open(PENDING) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                errors.append(f"{PENDING}:{number}: row '{parts[0]}' gives no figure or cause")
                continue
            found.append((parts[0], parts[1]))
    keys = [key for key, _ in found]
    errors += [f"{PENDING}: key '{key}' listed twice" for key in sorted(set(keys)) if keys.count(key) > 1]
    return found, errors


def failed_items(output):
    """Items of the FAIL and NOT RUN lines, read from their fixed columns."""
    items = []
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            items.append(line[9:39].strip())
    return items


def summary(found):
    own = [(key, reason) for key, reason in found if ":" not in key]
    if not found:
        print(f"pending: {PENDING} lists nothing")
        return
    print(f"pending: {PENDING} lists {len(found)} rows, {len(own)} of them the project's own steps;"
          " the design is not signed off while any stands")
    for key, reason in found:
        print(f"MISS     {key:<30} {reason}")


def main():
    found, errors = rows()
    for error in errors:
        print(f"FAIL     pending list: {error}")
    if sys.argv[1:] == ["--summary"]:
        summary(found)
        sys.exit(1 if errors else 0)
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: pending.py KEY -- COMMAND... | pending.py --summary")
        sys.exit(2)
    key, command = sys.argv[1], sys.argv[3:]
    if ":" in key:
        print(f"FAIL     {key}: a key with a colon belongs to the sign-off command")
        sys.exit(2)
    listed = dict(found).get(key)

    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(done.stdout)
    sys.stdout.flush()
    if errors:
        sys.exit(1)
    if listed is None:
        sys.exit(done.returncode)
    if done.returncode == 0:
        print(f"FAIL     {key:<30} passes, but {PENDING} lists it: remove the row")
        sys.exit(1)

    items = failed_items(done.stdout)
    if items and all(item == key for item in items) and CLOSING.search(done.stdout):
        figures = [line[39:].strip() for line in done.stdout.splitlines() if RESULT.match(line)]
        given = set(NUMBER.findall(listed))
        moved = [figure for figure in figures if NUMBER.match(figure) and NUMBER.match(figure).group() not in given
                 or not NUMBER.match(figure)]
        if moved:
            print(f"FAIL     {key:<30} measured '{moved[0].split()[0]}', a figure that {PENDING} does not give:"
                  " list the miss again with its new figure")
            sys.exit(done.returncode)
        for figure in figures:
            print(f"MISS     {key:<30} {figure}; listed in {PENDING}: {listed}")
        sys.exit(0)
    other = sorted(set(item for item in items if item != key)) or ["no result line for it"]
    closing = "" if CLOSING.search(done.stdout) else ", and no closing count"
    print(f"FAIL     {key:<30} listed in {PENDING}, but the step failed on {', '.join(other)}{closing}"
          f" (exit {done.returncode})")
    sys.exit(done.returncode)


if __name__ == "__main__":
    main()
