#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# paths.py : worst path tables of the band and the top
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# File, check, mode, corner of each session of a level
SESSIONS = [
    ("paths_func_slow.tsv", "setup", "func", "slow"),
    ("paths_func_fast.tsv", "hold", "func", "fast"),
    ("paths_shift_fast.tsv", "hold", "shift", "fast"),
]
HEADER_KEYS = ["top", "check", "mode", "corner", "database", "parasitics", "constraints", "paths"]
LEVELS = {"mxu_band": "band", "lahn_mxu": "top"}


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------
def read_session(path, check, mode, corner):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: missing")
    header = {}
    rows = []
    end = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.rstrip("\n")
            where = f"{path}:{number}"
            if end is not None:
                raise ParseError(f"{where}: line after the end mark")
            if text.startswith("# "):
                key, _, value = text[2:].partition(" ")
                if key == "end":
                    if not value.isdigit():
                        raise ParseError(f"{where}: end mark without a count")
                    end = int(value)
                elif key in HEADER_KEYS and key not in header and value:
                    header[key] = value
                else:
                    raise ParseError(f"{where}: unexpected header line '{text}'")
                continue
            fields = text.split("\t")
            if len(fields) != 6:
                raise ParseError(f"{where}: {len(fields)} fields, 6 expected")
            rank, slack, group, start, finish, pins = fields
            pins = pins.split(" ")
            try:
                rank = int(rank)
                slack = float(slack)
            except ValueError:
                raise ParseError(f"{where}: rank or slack is not a number")
            if not math.isfinite(slack):
                raise ParseError(f"{where}: slack {slack} is not finite")
            if rank != len(rows) + 1:
                raise ParseError(f"{where}: rank {rank} out of order")
            if rows and slack < rows[-1]["slack"]:
                raise ParseError(f"{where}: slack {slack} below the row before")
            if not group or pins[0] != start or pins[-1] != finish:
                raise ParseError(f"{where}: path does not run from its startpoint to its endpoint")
            rows.append({"rank": rank, "slack": slack, "group": group, "start": start, "end": finish, "pins": pins})

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)} in the header")
    if end is None:
        raise ParseError(f"{path}: no end mark, the session stopped early")
    if (header["check"], header["mode"], header["corner"]) != (check, mode, corner):
        raise ParseError(f"{path}: holds {header['check']} of {header['mode']} at {header['corner']}, "
                         f"{check} of {mode} at {corner} expected")
    if header["top"] not in LEVELS:
        raise ParseError(f"{path}: unknown top {header['top']}")
    if not rows:
        raise ParseError(f"{path}: no paths")
    if len(rows) != end or len(rows) != int(header["paths"]):
        raise ParseError(f"{path}: {len(rows)} paths, {header['paths']} asked for and {end} marked")
    return header, rows


# ----------------------------------------------------------------------------
# Units from instance names
# ----------------------------------------------------------------------------
PE_PARTS = {
    "act_q": "operands", "act_valid_q": "operands", "act_start_q": "operands", "act_prec_q": "operands",
    "int8_q": "operands", "int4_q": "operands", "int2_q": "operands",
    "wt_q": "weights", "wt_hop_q": "weights", "wt_here_q": "weights", "wt_pass_q": "weights",
    "shadow_q": "weights", "active_q": "weights",
    "psum_out": "psum",
}
BAND_REGISTERS = {
    "read_q": "read register", "read_row1_q": "row 1 read register", "align_q": "align register",
    "write_q": "write register", "zero_q": "zero flags",
    "tile_start_q": "command registers", "first_q": "command registers", "last_q": "command registers",
    "chained_q": "command registers", "steps_q": "command registers", "drain_q": "command registers",
    "rst": "reset register",
    "sum_data": "sum registers", "sum_valid": "sum registers", "sum_last": "sum registers",
}
TOP_UNITS = [
    (r"u_input_buffer\.u_bank_(\d+)", lambda m: ("input bank " + m[1], "")),
    (r"u_input_buffer", lambda m: ("input buffer", "")),
    (r"u_weight_buffer\.u_bank_(\d+)", lambda m: ("weight bank " + m[1], "")),
    (r"u_weight_buffer", lambda m: ("weight buffer", "")),
    (r"u_ingress", lambda m: ("ingress", "")),
    (r"u_tile_planner", lambda m: ("tile planner", "")),
    (r"u_unpacker\.g_skew\[(\d+)\]", lambda m: ("unpacker", "skew column " + m[1])),
    (r"u_unpacker", lambda m: ("unpacker", "")),
    (r"u_weight_loader", lambda m: ("weight loader", "")),
    (r"g_command_delay\[(\d+)\]", lambda m: ("command delay of band " + m[1], "")),
    (r"u_drain\.g_band\[(\d+)\]", lambda m: ("drain", "alignment of band " + m[1])),
    (r"u_drain", lambda m: ("drain", "")),
    (r"u_egress", lambda m: ("egress", "")),
    (r"u_apb_regs", lambda m: ("APB registers", "")),
    (r"u_core_reset_sync", lambda m: ("core reset synchronizer", "")),
    (r"u_apb_reset_sync", lambda m: ("APB reset synchronizer", "")),
]


def bus(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(pin, level):
    """(unit, part) of a pin, or None for a cell that names no unit."""
    if "/" not in pin:
        return ("port " + bus(pin), "")
    instance, _, terminal = pin.rpartition("/")
    instance = re.sub(r"\$.*$", "", instance)
    if level == "top":
        band = re.fullmatch(r"u_band_(\d+)", instance)
        if band:
            return ("band " + band[1], bus(terminal))
        for pattern, unit in TOP_UNITS:
            found = re.match(pattern + r"(\.|\[|$)", instance)
            if found:
                return unit(found)
        return None
    pe = re.match(r"g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_pe(\.|$)", instance)
    if pe:
        rest = instance[pe.end():]
        part = "fusion tree" if rest.startswith("u_fusion") else PE_PARTS.get(bus(rest), "")
        return (f"PE ({pe[1]},{pe[2]})", part)
    if re.match(r"u_ctrl(\.|$)", instance):
        return ("bank control", "")
    bank = re.match(r"u_bank_(\d+)(\.|$)", instance)
    if bank:
        return ("psum bank " + bank[1], "")
    if bus(instance) in BAND_REGISTERS:
        return (BAND_REGISTERS[bus(instance)], "")
    return None


def named(unit):
    return f"{unit[0]} {unit[1]}" if unit[1] else unit[0]


# A register that names no unit stands for itself
def end_unit(pin, level):
    return unit_of(pin, level) or (bus(re.sub(r"\$.*$", "", pin.rpartition("/")[0])), "")


def label(row, level):
    start = end_unit(row["start"], level)
    end = end_unit(row["end"], level)
    via = []
    for pin in row["pins"][1:-1]:
        unit = unit_of(pin, level)
        if unit and unit[0] not in (start[0], end[0]) and unit[0] not in via:
            via.append(unit[0])
    if start[0] == end[0]:
        if start[1] == end[1] or not start[1] or not end[1]:
            text = named(start if start[1] else end)
        else:
            text = f"{start[0]} {start[1]} to {end[1]}"
    else:
        text = f"{named(start)} to {named(end)}"
    if via:
        text += " via " + ", ".join(via)
    if row["end"].endswith("/SI"):
        text += " (scan)"
    return text


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def table(head, body, right=()):
    widths = [max(len(str(line[column])) for line in [head] + body) for column in range(len(head))]
    lines = []
    for line in [head] + body:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_level(folder, sessions):
    header = sessions[0][0]
    level = LEVELS[header["top"]]
    lines = [f"Worst paths of {header['top']}, slack in ps", "", f"Database  {header['database']}", "", "Sessions"]
    lines += table(["check", "mode", "corner", "constraints", "parasitics"],
                   [[h["check"], h["mode"], h["corner"], h["constraints"], h["parasitics"]] for h, _ in sessions])
    lines += ["", "Paths"]
    body = []
    for session, rows in sessions:
        for row in rows:
            body.append([session["check"], session["mode"], session["corner"], row["rank"],
                         f"{row['slack']:.1f}", label(row, level), row["group"],
                         row["start"], row["end"]])
    lines += table(["check", "mode", "corner", "rank", "slack_ps", "unit", "group", "startpoint", "endpoint"], body,
                   right=(3, 4))
    with open(os.path.join(folder, "paths.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return level, body


def write_rst(path, levels):
    head = ["Level", "Check", "Slack (ps)", "Unit", "Startpoint", "Endpoint"]
    body = []
    for level, rows in levels:
        for check, mode, corner, _, slack, unit, _, start, end in rows:
            body.append([level, f"{check}, {mode}, {corner}", f"{float(slack):+.1f}", unit,
                         f"``{start}``", f"``{end}``"])
    widths = [max(len(line[column]) for line in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. {os.path.basename(path)} : written by flow/lib/paths.py", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst path tables from the timer sessions of each level")
    parser.add_argument("--rst", required=True, help="reStructuredText table of all levels")
    parser.add_argument("folders", nargs="+", help="level folders holding the session files")
    arguments = parser.parse_args()

    levels = []
    try:
        for folder in arguments.folders:
            sessions = [read_session(os.path.join(folder, name), check, mode, corner)
                        for name, check, mode, corner in SESSIONS]
            if len({header["top"] for header, _ in sessions}) != 1:
                raise ParseError(f"{folder}: sessions of more than one level")
            levels.append(write_level(folder, sessions))
            print(f"paths: {os.path.join(folder, 'paths.rpt')}")
    except ParseError as error:
        print(f"paths: {error}", file=sys.stderr)
        return 1
    write_rst(arguments.rst, levels)
    print(f"paths: {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
