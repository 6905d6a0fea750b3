#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_view.py : band timing view held to its port budgets
# ----------------------------------------------------------------------------
# The top's layout stages time the bands through a copy of each view in
# which the band takes its whole budget on every functional bundle, so that
# no closure step can spend the band's share. Sign-off and the hand-off read
# the band's own views.

import argparse
import re
import sys

# Bundle, direction, port pattern, budget column of the band's grade table
BUNDLES = [
    ("col_in", "input", r"col_in_.*", "col_in"),
    ("col_out", "output", r"col_out_.*", "col_out"),
    ("ctl", "input", r"ctl_.*", "ctl"),
    ("core_rst", "input", r"core_rst", "reset"),
    ("sum", "output", r"sum_.*", "sum"),
    ("scan_in", "input", r"scan_in.*", "scan_in"),
    ("scan_out", "output", r"scan_out.*", "scan_out"),
]


# col_out feeds only the next band's col_in across the 2.16 um channel. One
# view serves all four bands, so a hold ceiling on col_out and the floor on
# col_in would leave the pair the hold uncertainty less the bands' skew,
# which the layout's 15 ps hold margin pads with buffers in the channel.
# The two bands' own sign-offs hold that split.
NO_HOLD_CEILING = {"col_out"}


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def read_text(path):
    with open(path) as handle:
        return handle.read()


def grade_table(text):
    """Rows of the band's grade table: {grade: {column: value}}."""
    header = re.search(r"^#\s+(grade\s+period\s.*)$", text, re.M)
    table = re.search(r"set grades \{(.*?)\n\}", text, re.S)
    if not header or not table:
        raise ViewError("no grade table in the band's constraints")
    columns = header.group(1).split()
    grades = {}
    for grade, row in re.findall(r"(\d+)\s*\{([^}]*)\}", table.group(1)):
        values = [float(value) for value in row.split()]
        if len(values) != len(columns) - 1:
            raise ViewError(f"grade {grade} has {len(values)} values for {len(columns) - 1} columns")
        grades[grade] = dict(zip(columns[1:], values))
    if not grades:
        raise ViewError("empty grade table in the band's constraints")
    return grades


def min_budgets(text):
    """Every min input and output delay of the band must be 0 ps, which the
    hold bounds below assume."""
    values = re.findall(r"set_(?:input|output)_delay\s+\{\*\}\$core\s+-min\s+(\S+)", text)
    if not values:
        raise ViewError("no min port delays in the band's constraints")
    for value in values:
        if value != "0":
            raise ViewError(f"min port delay {value} ps: the hold bounds assume 0 ps")


def top_setting(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ViewError(f"no {what} in the top's constraints")
    return float(match.group(1))


def insertion(path, scene):
    """Mean insertion delay of core_clk at one corner from the view's clock
    report."""
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "core_clk" and fields[1] == scene:
            return float(fields[4])
    raise ViewError(f"no core_clk insertion at {scene} in {path}")


# ----------------------------------------------------------------------------
# Floors
# ----------------------------------------------------------------------------
def bounds(args):
    band = read_text(args.band_sdc)
    top = read_text(args.top_sdc)
    grades = grade_table(band)
    if args.grade not in grades:
        raise ViewError(f"grade {args.grade} is not in the band's grade table")
    min_budgets(band)
    period = grades[args.grade]["period"]
    setup_uncertainty = top_setting(top, r"set_clock_uncertainty\s+-setup\s+(\S+)", "setup uncertainty")
    hold_uncertainty = top_setting(top, r"set_clock_uncertainty\s+-hold\s+(\S+)", "hold uncertainty")
    late = top_setting(top, r"^set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s+-net_delay\s*$", "late derate")
    early = top_setting(top, r"^set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s+-net_delay\s*$", "early derate")
    mean = insertion(args.clock_report, args.scene)

    # A bundle's share of the top is absolute time after the band's mean
    # clock, so the smaller of the two grades' budgets binds the layout.
    result = []
    for bundle, direction, pattern, column in BUNDLES:
        share = min(row[column] for row in grades.values())
        if args.check == "setup" and direction == "input":
            # Data at the pin no later than the mean clock plus the share
            floor = period - setup_uncertainty - mean - share
            result.append((bundle, direction, pattern, "setup_rising", ("rise_constraint", "fall_constraint"),
                           "floor", floor))
        elif args.check == "setup":
            # The band's clock-to-pin at its whole budget, before the top's
            # late derate, which the top applies to the arc
            floor = (mean + period - setup_uncertainty - share) / late
            result.append((bundle, direction, pattern, "rising_edge", ("cell_rise", "cell_fall"), "floor", floor))
        elif direction == "input":
            # Data at the pin no earlier than the mean clock
            floor = mean - hold_uncertainty
            result.append((bundle, direction, pattern, "hold_rising", ("rise_constraint", "fall_constraint"),
                           "floor", floor))
        elif bundle not in NO_HOLD_CEILING:
            # The band's earliest clock-to-pin only as early as its own hold
            # check lets it switch, after the top's early derate
            ceiling = (mean + hold_uncertainty) / early
            result.append((bundle, direction, pattern, "rising_edge", ("cell_rise", "cell_fall"), "ceiling",
                           ceiling))
    return period, mean, result


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def bound_values(block, bound, limit):
    """Values of one table, each raised to a floor or lowered to a ceiling."""
    def replace(match):
        value = float(match.group(0))
        moved = value < limit if bound == "floor" else value > limit
        return f"{limit:.2f}" if moved else match.group(0)

    head, quoted = block.split("(", 1)
    return head + "(" + re.sub(r'"[^"]*"', lambda text: NUMBER.sub(replace, text.group(0)), quoted)


def rewrite(lines, rules):
    """Lines of the view with the bounds applied. Returns the lines and the
    count of tables raised per bundle."""
    pin = direction = timing_type = related = None
    counts = {rule[0]: [0, 0] for rule in rules}
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin, direction, timing_type, related = match.group(1), None, None, None
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match:
            direction = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = related = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1).strip()

        match = re.match(r"\s*(\w+)\((\w*)\)\s*\{", line)
        rule = None
        if match and pin is not None and related == "core_clk":
            for candidate in rules:
                bundle, rule_direction, pattern, rule_type, tables, bound, limit = candidate
                if (direction == rule_direction and timing_type == rule_type and match.group(1) in tables
                        and re.fullmatch(pattern, pin)):
                    rule = candidate
                    break
        if rule is None:
            output.append(line)
            index += 1
            continue

        # The table group up to its closing brace, values raised
        group = [line]
        index += 1
        while index < len(lines) and not re.match(r"\s*\}", lines[index]):
            group.append(lines[index])
            index += 1
        if index == len(lines):
            raise ViewError(f"unterminated table of pin {pin}")
        group.append(lines[index])
        index += 1
        text = "".join(group)
        start = text.find("values(")
        if start < 0:
            raise ViewError(f"table {match.group(1)} of pin {pin} has no values")
        end = text.find(");", start)
        if end < 0:
            raise ViewError(f"unterminated values of pin {pin}")
        raised = bound_values(text[start:end], rule[5], rule[6])
        counts[rule[0]][0] += 1
        if raised != text[start:end]:
            counts[rule[0]][1] += 1
        output.append(text[:start] + raised + text[end:])
    return output, counts


def main():
    parser = argparse.ArgumentParser(description="band timing view held to its port budgets")
    parser.add_argument("--lib", required=True, help="the band's timing view of one corner")
    parser.add_argument("--clock-report", required=True, help="that view's clock insertion report")
    parser.add_argument("--scene", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--check", required=True, choices=["setup", "hold"])
    parser.add_argument("--grade", required=True, help="grade the layout is closed at")
    parser.add_argument("--band-sdc", default="constraints/band_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/top_func.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        period, mean, rules = bounds(args)
        with open(args.lib) as handle:
            lines = handle.readlines()
        output, counts = rewrite(lines, rules)
    except (OSError, ViewError) as error:
        sys.exit(f"budget_view: {error}")

    summary = [f"period {period:g} ps, mean insertion {mean:g} ps at {args.scene}, {args.check} bounds"]
    for bundle, direction, pattern, timing_type, tables, bound, limit in rules:
        seen, raised = counts[bundle]
        if not seen:
            sys.exit(f"budget_view: no {timing_type} table of {bundle} in {args.lib}")
        summary.append(f"{bundle:<9} {direction:<6} {timing_type:<12} {bound:<7} {limit:8.2f} ps  "
                       f"{raised:5d} of {seen:5d} tables moved")

    with open(args.out, "w") as handle:
        handle.write(f"/* Generated by flow/lib/budget_view.py from {args.lib}: layout stages only */\n")
        for line in summary:
            handle.write(f"/* {line} */\n")
        handle.writelines(output)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
