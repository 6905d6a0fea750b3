#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netsig.py : nets of a netlist that carry a function of registers
# ----------------------------------------------------------------------------
"""Nets of a flat netlist that equal a function of its registers, found by
simulation on random register values. A register reads as the value it
holds, the complement of its flop's QN."""

import argparse
import glob
import gzip
import random
import re
import sys

PATTERNS = 4096


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Output pin functions and pin directions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|direction|function)\s*[(:]\s*\"?([^\")]*)\"?", line)
                if not match:
                    continue
                key, text = match.groups()
                if key == "cell":
                    cell = cells.setdefault(text.strip(), {})
                    pin = None
                elif key == "pin" and cell is not None:
                    pin = text.strip()
                    cell[pin] = ["", None]
                elif key == "direction" and pin is not None:
                    cell[pin][0] = text.strip().rstrip(";")
                elif key == "function" and pin is not None:
                    cell[pin][1] = re.search(r'"([^"]*)"', line).group(1)
    return {name: {pin: tuple(entry) for pin, entry in pins.items()} for name, pins in cells.items()}


def liberty_to_python(function):
    """Liberty's !, *, +, ^ and juxtaposition as Python on integers."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"p['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "-1", re.sub(r"\b0\b", "0", expression))
    return expression.strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]}), ports, and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs, instances, assigns = [], [], [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            rest = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = width.group(3) if width else rest
            for port in names.split(","):
                port = clean(port)
                bits = ([f"{port}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
                        if width else [port])
                (inputs if word == "input" else outputs).extend(bits)
        elif word == "wire":
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            cell, name, pins_text = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins_text):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    nets = [clean(net) for net in value[1:-1].split(",")]
                else:
                    nets = [clean(value)] if value else []
                pins[pin.group(1)] = nets
            instances.append((cell, clean(name), pins))
    return inputs, outputs, instances, assigns


def register_name(instance):
    """The RTL register of a flop instance, without the synthesis suffix."""
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(library, inputs, instances, assigns, seed):
    rng = random.Random(seed)
    mask = (1 << PATTERNS) - 1
    value = {"1'b0": 0, "1'b1": mask}
    registers = {}
    drivers = {}
    for port in inputs:
        value[port] = rng.getrandbits(PATTERNS)

    pending = []
    for cell, name, pins in instances:
        if cell not in library:
            # Macros and other black boxes drive random values
            for pin, nets in pins.items():
                for net in nets:
                    if net not in value and net not in inputs:
                        drivers[net] = name
            pending.append(("box", cell, name, pins))
            continue
        lib_pins = library[cell]
        outputs = [pin for pin, (direction, _) in lib_pins.items() if direction == "output"]
        if any(pin in ("CLK", "CLKN") for pin in lib_pins) and "QN" in lib_pins:
            state = rng.getrandbits(PATTERNS)
            registers[register_name(name)] = state
            for net in pins.get("QN", []):
                value[net] = ~state & mask
            continue
        pending.append(("cell", cell, name, pins))
        for pin in outputs:
            for net in pins.get(pin, []):
                drivers[net] = name

    # Black-box outputs: every connected net that no cell or port drives
    cell_outputs = set()
    for kind, cell, name, pins in pending:
        if kind == "cell":
            for pin, (direction, _) in library[cell].items():
                if direction == "output":
                    cell_outputs.update(pins.get(pin, []))
    for kind, cell, name, pins in pending:
        if kind == "box":
            for nets in pins.values():
                for net in nets:
                    if net not in value and net not in cell_outputs:
                        value[net] = rng.getrandbits(PATTERNS)

    cells = [(cell, name, pins) for kind, cell, name, pins in pending if kind == "cell"]
    compiled = {}
    for cell, _, _ in cells:
        if cell not in compiled:
            compiled[cell] = {pin: compile(liberty_to_python(function), cell, "eval")
                              for pin, (direction, function) in library[cell].items()
                              if direction == "output" and function}

    # Evaluate in waves until every cell has its inputs
    remaining = cells
    while remaining:
        waiting = []
        for cell, name, pins in remaining:
            operands = {}
            ready = True
            for pin, (direction, _) in library[cell].items():
                if direction != "input":
                    continue
                nets = pins.get(pin, [])
                if not nets:
                    operands[pin] = 0
                    continue
                if nets[0] not in value:
                    ready = False
                    break
                operands[pin] = value[nets[0]]
            if not ready:
                waiting.append((cell, name, pins))
                continue
            for pin, code in compiled[cell].items():
                for net in pins.get(pin, []):
                    value[net] = eval(code, {}, {"p": operands}) & mask
        for left, right in assigns:
            if right in value and left not in value:
                value[left] = value[right]
        if len(waiting) == len(remaining):
            raise RuntimeError(f"{len(waiting)} cells never get their inputs, first {waiting[0][1]}")
        remaining = waiting
    return value, registers, mask


def evaluate(expression, registers, mask):
    """The expression over register names, as Python on integers."""
    def lookup(match):
        name = match.group(0)
        if name not in registers:
            raise KeyError(f"no register {name}")
        return f"r[{name!r}]"
    python = re.sub(r"[A-Za-z_][\w.]*(?:\[\d+\])*", lookup, expression)
    return eval(python, {}, {"r": registers}) & mask


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                label, expression = (part.strip() for part in line.split("=", 1))
                points.append((label, expression))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--points", required=True, help="lines of NAME = expression over register names")
    parser.add_argument("--tcl", help="Tcl file of eco_point(NAME) and eco_inverted(NAME)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", action="store_true",
                        help="also write eco_candidates(NAME), every net of the point's polarity")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("netsig: no Liberty file")
    library = read_liberty(paths)
    inputs, _, instances, assigns = read_netlist(args.netlist)
    value, registers, mask = simulate(library, inputs, instances, assigns, args.seed)

    status = 0
    lines = []
    for label, expression in read_points(args.points):
        target = evaluate(expression, registers, mask)
        true = [net for net, bits in value.items() if bits == target]
        inverted = [net for net, bits in value.items() if bits == (~target & mask)]
        print(f"{label}: {' '.join(true + ['~' + net for net in inverted]) or 'none'}")
        if true:
            lines.append(f"set eco_point({label}) {{{true[0]}}}")
            lines.append(f"set eco_inverted({label}) 0")
        elif inverted:
            lines.append(f"set eco_point({label}) {{{inverted[0]}}}")
            lines.append(f"set eco_inverted({label}) 1")
        else:
            status = 1
        if args.candidates and (true or inverted):
            lines.append(f"set eco_candidates({label}) {{{' '.join(true or inverted)}}}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by flow/eco/netsig.py from the netlist's simulation\n")
            out.write("\n".join(lines) + "\n")
    if status:
        print("netsig: a point has no net", file=sys.stderr)
    sys.exit(status)


if __name__ == "__main__":
    main()
