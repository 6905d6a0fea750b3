#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_liberty.py : timing view tables from band sweeps
# ----------------------------------------------------------------------------
"""Tables of a band's timing view against sweeps of the band timed alone."""

import argparse
import bisect
import math
import os
import re
import sys

HEADER = re.compile(r'^(\s*)(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
COMPLEX = re.compile(r'^\s*(index_1|index_2|values)\s*\(')

ARC_TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')
CHECK_TABLES = ('rise_constraint', 'fall_constraint')
ARC_TEMPLATE = 'view_arc'
CHECK_TEMPLATE = 'view_check'


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?', text)]


def complex_values(lines, name):
    text = ' '.join(lines)
    found = re.search(name + r'\s*\((.*?)\)\s*;', text, re.S)
    return numbers(found.group(1)) if found else None


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def lookup(self, point):
        if not self.indices:
            return self.values[0]
        if len(self.indices) == 1:
            return linear(self.indices[0], self.values, point[self.variables[0]])
        first, second = self.indices
        x = point[self.variables[0]]
        y = point[self.variables[1]]
        rows = [self.values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        column = [linear(second, row, y) for row in rows]
        return linear(first, column, x)


def linear(index, values, x):
    """Linear interpolation, and extrapolation from the end intervals, as the timer does."""
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def read_view(path):
    """Templates, port attributes and tables keyed by (pin, related, type, early, table)."""
    templates = {}
    pins = {}
    tables = {}
    stack = []
    timing = {}
    pending = None
    with open(path) as lib:
        for line in lib:
            if pending is not None:
                pending['lines'].append(line)
                if line.strip() == '}':
                    finish_table(pending, templates, timing, tables)
                    pending = None
                    stack.pop()
                continue
            header = HEADER.match(line)
            if header:
                kind, name = header.group(2), header.group(3).strip().strip('"')
                stack.append((kind, name))
                if kind == 'lu_table_template':
                    templates[name] = {'variables': [], 'indices': []}
                elif kind == 'pin':
                    pins[name] = {}
                elif kind == 'timing':
                    timing = {'pin': stack[-2][1]}
                elif kind in ARC_TABLES + CHECK_TABLES and stack[-2][0] == 'timing':
                    pending = {'kind': kind, 'template': name, 'lines': []}
                continue
            if line.strip() == '}':
                if stack:
                    stack.pop()
                continue
            if not stack:
                continue
            kind, name = stack[-1]
            attribute = ATTRIBUTE.match(line)
            if kind == 'lu_table_template':
                if attribute and attribute.group(1).startswith('variable_'):
                    templates[name]['variables'].append(attribute.group(2))
                elif COMPLEX.match(line):
                    templates[name]['indices'].append(numbers(line[line.index('('):]))
            elif kind == 'pin' and attribute:
                pins[name][attribute.group(1)] = attribute.group(2)
            elif kind == 'timing' and attribute:
                timing[attribute.group(1)] = attribute.group(2)
    return templates, pins, tables


def finish_table(pending, templates, timing, tables):
    template = templates.get(pending['template'], {'variables': [], 'indices': []})
    indices = [complex_values(pending['lines'], name) for name in ('index_1', 'index_2')]
    indices = [index for index in indices if index is not None] or template['indices']
    values = complex_values(pending['lines'], 'values')
    key = (timing['pin'], timing.get('related_pin', ''), timing.get('timing_type', ''),
           'sdf_cond' in timing, pending['kind'])
    tables[key] = Table(template['variables'], indices, values)


# ----------------------------------------------------------------------------
# Sweep reading
# ----------------------------------------------------------------------------
def read_sweep(path):
    axes = {}
    derate = {}
    arcs = {}
    checks = {}
    mode = 'full'
    with open(path) as sweep:
        for line in sweep:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'axis':
                axes[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == 'derate':
                derate = {fields[1]: float(fields[2]), fields[3]: float(fields[4])}
            elif fields[0] == 'out':
                values = [float(value) for value in fields[4:]]
                arcs[(fields[1], float(fields[2]), float(fields[3]))] = values
            elif fields[0] == 'check':
                values = [float(value) for value in fields[4:]]
                checks[(fields[1], float(fields[2]), float(fields[3]))] = values
            elif fields[0] == 'mode':
                mode = fields[1]
    if mode == 'separable':
        compose(arcs, axes['clock_slew'], axes['load'])
        compose(checks, axes['clock_slew'], axes['data_slew'])
    return axes, derate, arcs, checks


# A separable sweep holds the first row and the first column of each table:
# value(s, x) = value(s, x0) + value(s0, x) - value(s0, x0)
def compose(points, slews, others):
    s0, x0 = slews[0], others[0]
    for name in {key[0] for key in points}:
        corner = points.get((name, s0, x0))
        if corner is None:
            continue
        for slew in slews[1:]:
            row = points.get((name, slew, x0))
            for other in others[1:]:
                column = points.get((name, s0, other))
                if row is None or column is None:
                    continue
                points[(name, slew, other)] = [r + c - k for r, c, k in zip(row, column, corner)]


# Expected table value at one sweep point: (table kind, early group) to value
def arc_targets(values, derate):
    min_rise, min_fall, min_slew_rise, min_slew_fall, max_rise, max_fall, max_slew_rise, max_slew_fall = values
    return {
        ('cell_rise', True): min_rise / derate['min'],
        ('cell_fall', True): min_fall / derate['min'],
        ('rise_transition', True): min_slew_rise,
        ('fall_transition', True): min_slew_fall,
        ('cell_rise', False): max_rise / derate['max'],
        ('cell_fall', False): max_fall / derate['max'],
        ('rise_transition', False): max_slew_rise,
        ('fall_transition', False): max_slew_fall,
    }


def check_targets(values):
    setup_rise, setup_fall, hold_rise, hold_fall = values
    return {
        ('setup_rising', 'rise_constraint'): setup_rise,
        ('setup_rising', 'fall_constraint'): setup_fall,
        ('hold_rising', 'rise_constraint'): hold_rise,
        ('hold_rising', 'fall_constraint'): hold_fall,
    }


# ----------------------------------------------------------------------------
# Ranges of the written view
# ----------------------------------------------------------------------------
def ranges(lib):
    _, pins, _ = read_view(lib)
    clock = max(float(attributes['max_transition']) for attributes in pins.values()
                if attributes.get('clock') == 'true')
    data = max(float(attributes['max_transition']) for attributes in pins.values()
               if attributes.get('direction') == 'input' and attributes.get('clock') != 'true')
    outputs = [attributes for attributes in pins.values() if attributes.get('direction') == 'output']
    load_min = min(float(attributes['capacitance']) for attributes in outputs)
    load_max = max(float(attributes['max_capacitance']) for attributes in outputs)
    print(f'{clock:g} {data:g} {load_min:g} {load_max:g}')


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
def fmt(value):
    return f'{value:.4f}'.rstrip('0').rstrip('.')


def table_text(indent, kind, template, rows):
    body = ',\\\n'.join(' "' + ','.join(fmt(value) for value in row) + '"' for row in rows)
    return f'{indent}{kind}({template}) {{\n values({body.lstrip()});\n{indent}}}\n'


def fill(lib, sweep_path):
    axes, derate, arcs, checks = read_sweep(sweep_path)
    clock_slews, loads, data_slews = axes['clock_slew'], axes['load'], axes['data_slew']
    templates = (
        f'  lu_table_template({ARC_TEMPLATE}) {{\n'
        '    variable_1 : input_net_transition;\n'
        '    variable_2 : total_output_net_capacitance;\n'
        f'    index_1("{",".join(fmt(value) for value in clock_slews)}");\n'
        f'    index_2("{",".join(fmt(value) for value in loads)}");\n'
        '  }\n'
        f'  lu_table_template({CHECK_TEMPLATE}) {{\n'
        '    variable_1 : related_pin_transition;\n'
        '    variable_2 : constrained_pin_transition;\n'
        f'    index_1("{",".join(fmt(value) for value in clock_slews)}");\n'
        f'    index_2("{",".join(fmt(value) for value in data_slews)}");\n'
        '  }\n')

    out_lines = []
    stack = []
    timing = {}
    pending = None
    placed = False
    replaced = 0
    kept = []
    with open(lib) as source:
        for line in source:
            if pending is not None:
                pending['lines'].append(line)
                if line.strip() == '}':
                    text = new_table(pending, timing, axes, derate, arcs, checks)
                    if text is None:
                        kept.append((timing['pin'], timing.get('timing_type'), pending['kind']))
                        out_lines.extend(pending['lines'])
                    else:
                        replaced += 1
                        out_lines.append(text)
                    pending = None
                    stack.pop()
                continue
            header = HEADER.match(line)
            if header:
                kind, name = header.group(2), header.group(3).strip().strip('"')
                if kind == 'cell' and not placed:
                    out_lines.append(templates)
                    placed = True
                stack.append((kind, name))
                if kind == 'timing':
                    timing = {'pin': stack[-2][1]}
                elif kind in ARC_TABLES + CHECK_TABLES and stack[-2][0] == 'timing':
                    pending = {'kind': kind, 'indent': header.group(1), 'lines': [line]}
                    continue
                out_lines.append(line)
                continue
            if line.strip() == '}' and stack:
                stack.pop()
            elif stack and stack[-1][0] == 'timing':
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    timing[attribute.group(1)] = attribute.group(2)
            out_lines.append(line)

    temporary = lib + '.tmp'
    with open(temporary, 'w') as target:
        target.writelines(out_lines)
    os.replace(temporary, lib)
    print(f'view_liberty: {replaced} tables written on {len(clock_slews)} clock slews x '
          f'{len(loads)} loads and {len(data_slews)} data slews, {len(kept)} kept')
    for pin, timing_type, kind in kept[:20]:
        print(f'view_liberty: kept {pin} {timing_type} {kind}, no value from the sweep')
    return 0


def new_table(pending, timing, axes, derate, arcs, checks):
    pin = timing['pin']
    timing_type = timing.get('timing_type', '')
    kind = pending['kind']
    if timing_type in ('rising_edge', 'falling_edge') and kind in ARC_TABLES:
        early = 'sdf_cond' in timing
        rows = []
        for slew in axes['clock_slew']:
            row = []
            for load in axes['load']:
                values = arcs.get((pin, slew, load))
                if values is None:
                    return None
                row.append(arc_targets(values, derate)[(kind, early)])
            rows.append(row)
        template = ARC_TEMPLATE
    elif timing_type in ('setup_rising', 'hold_rising') and kind in CHECK_TABLES:
        rows = []
        for slew in axes['clock_slew']:
            row = []
            for data_slew in axes['data_slew']:
                values = checks.get((pin, slew, data_slew))
                if values is None:
                    return None
                row.append(check_targets(values)[(timing_type, kind)])
            rows.append(row)
        template = CHECK_TEMPLATE
    else:
        return None
    if any(math.isnan(value) for row in rows for value in row):
        return None
    return table_text(pending['indent'], kind, template, rows)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(lib, sweep_path, limit, slew_limit):
    _, _, tables = read_view(lib)
    _, derate, arcs, checks = read_sweep(sweep_path)
    worst = {}
    by_load = {}
    missing = set()

    def note(category, error, label):
        if category not in worst or abs(error) > abs(worst[category][0]):
            worst[category] = (error, label)

    for (pin, slew, load), values in arcs.items():
        targets = arc_targets(values, derate)
        point = {'input_net_transition': slew, 'total_output_net_capacitance': load}
        for (kind, early), target in targets.items():
            table = tables.get((pin, 'core_clk', 'rising_edge', early, kind))
            if table is None:
                missing.add((pin, kind, early))
                continue
            if math.isnan(target):
                continue
            error = table.lookup(point) - target
            group = 'early' if early else 'late'
            label = f'core_clk -> {pin} {kind} {group} at {slew:g} ps, {load:g} fF'
            if kind.startswith('cell'):
                # in the top's terms: the top derates the arc again
                error *= derate['min' if early else 'max']
                note(f'arc {group}', error, label)
                if abs(error) > abs(by_load.get(load, (0.0, ''))[0]):
                    by_load[load] = (error, label)
            else:
                note('slew', error, label)

    checked = {key[0] for key in tables if key[2] in ('setup_rising', 'hold_rising')}
    unchecked = sorted({key[0] for key in checks} - checked)
    for (pin, slew, data_slew), values in checks.items():
        if pin not in checked:
            continue
        point = {'related_pin_transition': slew, 'constrained_pin_transition': data_slew}
        for (timing_type, kind), target in check_targets(values).items():
            if math.isnan(target):
                continue
            table = tables.get((pin, 'core_clk', timing_type, False, kind))
            if table is None:
                missing.add((pin, kind, timing_type))
                continue
            error = table.lookup(point) - target
            label = f'{pin} {timing_type} {kind} at {slew:g} ps clock, {data_slew:g} ps data'
            note(timing_type.split('_')[0], error, label)

    print(f'view_liberty: {lib}')
    if unchecked:
        print(f'view_liberty: no checks in the view on {", ".join(unchecked)}')
    print(f'{"category":<10} {"error_ps":>9}  where')
    for category in ('arc early', 'arc late', 'setup', 'hold', 'slew'):
        if category in worst:
            error, label = worst[category]
            print(f'{category:<10} {error:>+9.3f}  {label}')
    print(f'{"load_fF":<10} {"arc_ps":>9}  where')
    for load in sorted(by_load):
        error, label = by_load[load]
        print(f'{load:<10g} {error:>+9.3f}  {label}')
    timing_errors = [worst[category] for category in ('arc early', 'arc late', 'setup', 'hold') if category in worst]
    status = 0
    if missing:
        print(f'view_liberty: FAIL, {len(missing)} swept arcs or checks have no table in the view')
        status = 1
    if not timing_errors:
        print('view_liberty: FAIL, nothing compared')
        return 1
    error, label = max(timing_errors, key=lambda entry: abs(entry[0]))
    print(f'worst      {error:>+9.3f}  {label}')
    if abs(error) > limit:
        print(f'view_liberty: FAIL, worst arc or check error {abs(error):.3f} ps over {limit:g} ps')
        status = 1
    if 'slew' in worst and abs(worst['slew'][0]) > slew_limit:
        print(f'view_liberty: FAIL, worst port slew error {abs(worst["slew"][0]):.3f} ps over {slew_limit:g} ps')
        status = 1
    if status == 0:
        print(f'view_liberty: PASS, worst error {abs(error):.3f} ps within {limit:g} ps')
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=('ranges', 'fill', 'check'))
    parser.add_argument('lib')
    parser.add_argument('sweep', nargs='?')
    parser.add_argument('--limit', type=float, default=0.1)
    parser.add_argument('--slew-limit', type=float, default=0.5)
    args = parser.parse_args()
    if args.action == 'ranges':
        ranges(args.lib)
        return 0
    if args.sweep is None:
        parser.error('a sweep file is needed')
    if args.action == 'fill':
        return fill(args.lib, args.sweep)
    return check(args.lib, args.sweep, args.limit, args.slew_limit)


if __name__ == '__main__':
    sys.exit(main())
