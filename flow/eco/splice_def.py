#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def.py : changed nets' routing into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

ENTRY_START = re.compile(r"^    - (\S+)")
NETS_START = re.compile(r"^NETS (\d+) ;")


class SpliceError(Exception):
    pass


def read_def(path):
    with open(path, encoding="latin-1", newline="") as file:
        return file.read().splitlines(keepends=True)


def plain(name):
    return name.replace("\\", "")


def split_nets(lines, path):
    """Return the text before NETS, the NETS header, the entries by name and the text after."""
    start = next((index for index, line in enumerate(lines) if NETS_START.match(line)), None)
    if start is None:
        raise SpliceError(f"{path}: no NETS section")
    end = next((index for index in range(start + 1, len(lines))
                if lines[index].startswith("END NETS")), None)
    if end is None:
        raise SpliceError(f"{path}: NETS section has no end")

    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if match:
            name = plain(match.group(1))
            if name in entries:
                raise SpliceError(f"{path}: net {name} appears twice in NETS")
            entries[name] = [line]
            order.append(name)
        elif name is None:
            raise SpliceError(f"{path}: text before the first net in NETS: {line.strip()}")
        else:
            entries[name].append(line)
    entries = {name: "".join(text) for name, text in entries.items()}
    return lines[:start], lines[start], order, entries, lines[end:]


def connections(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def routing(entry):
    """Yield (layer, tokens) for each routed statement of a net entry."""
    text = entry.rstrip().rstrip(";")
    start = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not start:
        return
    for part in re.split(r"\bNEW\s", text[start.end():]):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        plus = tokens.index("+") if "+" in tokens else len(tokens)
        tokens = tokens[:plus]
        if tokens:
            yield tokens[0], tokens[1:]


def measure(entry, lengths, vias):
    for layer, tokens in routing(entry):
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                if previous is not None:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    values = tokens[index + 2:close]
                    previous = (int(values[0]), int(values[1]))
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                vias[(layer, token)] += 1
                layer = f"{layer}/{token}"
                index += 1


def via_names(entry):
    names = set()
    for _, tokens in routing(entry):
        skip = False
        depth = 0
        for token in tokens:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0:
                if skip:
                    skip = False
                elif token in ("MASK", "TAPERRULE", "STYLE"):
                    skip = True
                elif token not in ("RECT", "VIRTUAL", "TAPER"):
                    names.add(token)
    return names


def block_vias(lines):
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.lstrip().startswith("- "):
            vias[line.split()[1]] = " ".join(line.split())
    return vias


def read_names(path):
    with open(path) as file:
        names = [plain(line.strip()) for line in file if line.strip()]
    if not names:
        raise SpliceError(f"{path}: no net listed")
    return names


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def splice(patched_path, routed_path, names):
    patched = read_def(patched_path)
    routed = read_def(routed_path)
    before, header, order, entries, after = split_nets(patched, patched_path)
    _, _, _, routed_entries, _ = split_nets(routed, routed_path)

    routed_vias = block_vias(routed)
    patched_vias = block_vias(patched)
    faults = []
    for name in names:
        if name not in entries:
            faults.append(f"net {name} is not in NETS of {patched_path}")
            continue
        if name not in routed_entries:
            faults.append(f"net {name} is not in NETS of {routed_path}")
            continue
        old = entries[name]
        new = routed_entries[name]
        if re.search(r"\+\s*(ROUTED|FIXED|COVER)\s", old):
            faults.append(f"net {name} still has wiring in {patched_path}")
        # A tie net left with its driver alone has nothing to route.
        if not re.search(r"\+\s*ROUTED\s", new) and len(connections(new)) > 1:
            faults.append(f"net {name} is unrouted in {routed_path}")
        if sorted(connections(old)) != sorted(connections(new)):
            faults.append(f"net {name} connects other pins in {routed_path}")
        for via in via_names(new):
            if via in routed_vias and routed_vias[via] != patched_vias.get(via):
                faults.append(f"net {name} uses via {via}, which {patched_path} does not define")
    if faults:
        raise SpliceError("\n".join(faults))

    spliced = dict(entries)
    for name in names:
        spliced[name] = routed_entries[name]
    text = "".join(before) + header + "".join(spliced[name] for name in order) + "".join(after)

    # Every net not listed must come out as it went in.
    _, _, final_order, final_entries, _ = split_nets(text.splitlines(keepends=True), "spliced DEF")
    listed = set(names)
    if final_order != order or any(final_entries[name] != entries[name]
                                   for name in order if name not in listed):
        raise SpliceError("an unlisted net would change")
    return text, {name: routed_entries[name] for name in names}


# ----------------------------------------------------------------------------
# Difference from the starting DEF
# ----------------------------------------------------------------------------
def rename(lines, renamed):
    """The start DEF with each renamed instance under its new name."""
    if not renamed:
        return lines
    pattern = re.compile(r"(?<=[\s(])(" + "|".join(re.escape(old) for old in renamed) + r")(?=\s)")
    return [pattern.sub(lambda match: renamed[match.group(1)], line) for line in lines]


def read_renamed(path):
    renamed = {}
    with open(path) as file:
        for line in file:
            if line.strip():
                old, new = line.split()
                renamed[old] = new
    return renamed


def compare(start_path, final_lines, names, renamed):
    start = rename(read_def(start_path), renamed)
    for old, new in sorted(renamed.items()):
        print(f"instance {old} renamed {new}")
    start_before, _, _, start_entries, start_after = split_nets(start, start_path)
    final_before, _, _, final_entries, final_after = split_nets(final_lines, "final DEF")

    faults = []
    for part, old, new in (("before NETS", start_before, final_before), ("after NETS", start_after, final_after)):
        # The writer sorts instances by name, so a renamed one moves.
        if old != new and renamed and sorted(old) == sorted(new):
            print(f"text {part}: the same lines, renamed instances sorted in their new places")
        elif old != new:
            line = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                        min(len(old), len(new)))
            faults.append(f"text {part} differs from the starting DEF, first at its line {line + 1}")

    listed = set(names)
    differing = sorted(name for name in set(start_entries) | set(final_entries)
                       if start_entries.get(name) != final_entries.get(name))
    print(f"nets that differ from {start_path}: {len(differing)}")
    for name in differing:
        if name not in start_entries:
            change = "new"
        elif name not in final_entries:
            change = "removed"
        elif sorted(connections(start_entries[name])) != sorted(connections(final_entries[name])):
            change = "pins and wiring"
        else:
            change = "wiring"
        mark = "" if name in listed else "   NOT LISTED"
        print(f"  {name:40s} {change}{mark}")
        if name not in listed:
            faults.append(f"net {name} differs from the starting DEF but is not listed")
    for name in names:
        if name not in differing:
            print(f"  {name:40s} listed, but the same as in the starting DEF")
    if faults:
        raise SpliceError("\n".join(faults))


def summary(entries):
    lengths = Counter()
    vias = Counter()
    for entry in entries.values():
        measure(entry, lengths, vias)
    print(f"nets spliced: {len(entries)}")
    for layer in sorted(lengths):
        print(f"  wire {layer:8s} {lengths[layer] / 1000:9.3f} um")
    for (layer, via), count in sorted(vias.items()):
        print(f"  via  {layer:8s} {via:20s} {count:5d}")


def main():
    parser = argparse.ArgumentParser(description="Splice the routing of changed nets into a patched DEF.")
    parser.add_argument("patched", help="patched DEF, changed nets without wiring")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("nets", help="changed nets, one DEF name a line")
    parser.add_argument("output", help="final DEF")
    parser.add_argument("--start", help="DEF before the change, to list every net entry that differs")
    parser.add_argument("--renamed", help="instances that the change renamed, 'old new' a line")
    args = parser.parse_args()

    try:
        names = read_names(args.nets)
        text, spliced = splice(args.patched, args.routed, names)
        summary(spliced)
        if args.start:
            renamed = read_renamed(args.renamed) if args.renamed else {}
            compare(args.start, text.splitlines(keepends=True), names, renamed)
    except (SpliceError, OSError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w", encoding="latin-1", newline="") as file:
        file.write(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
